# check: compare_lef.py
# args: --baseline {cases}/lef_base.lef --new {case}
# expect: FAIL lef_compare 'cannot read' "unread statement 'ANTENNAGATEAREA' in PIN ahb_haddr[0]"
# about: a pin statement that the check does not read
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO vpu
  FOREIGN vpu 0 0 ;
  CLASS BLOCK ;
  SIZE 375.84 BY 95.04 ;
  PIN ahb_haddr[0]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.024 ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.52 0.084 11.544 ;
    END
  END ahb_haddr[0]
  PIN ahb_hrdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.136 0.084 11.16 ;
    END
  END ahb_hrdata[0]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.52 0.084 47.544 ;
    END
  END clk
  PIN pix_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  316.224 94.956 316.248 95.04 ;
    END
  END pix_data[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  366.167 2.151 367.927 92.889 ;
        RECT  357.834 2.151 359.594 92.889 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  371.74 2.151 373.5 92.889 ;
        RECT  368.98 2.151 370.74 92.889 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 375.84 95.04 ;
    LAYER M1 ;
     RECT  0 0 375.84 95.04 ;
    LAYER M4 ;
     RECT  0 0 375.84 95.04 ;
    LAYER M5 ;
     RECT  0 0 375.84 95.04 ;
    LAYER M9 ;
     RECT  0 0 375.84 95.04 ;
  END
END vpu
END LIBRARY
