# check: compare_lef.py
# args: --baseline {cases}/lef_base.lef --new {case}
# expect: FAIL lef_compare 'cannot read' 'has no MACRO'
# about: library statements only
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

