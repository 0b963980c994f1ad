001: first synthesis of the full RTL
====================================

Synthesis of the complete RTL at 889 ps, slow corner, LVT with SLVT allowed,
registers kept, at ``NUM_MULT`` = 16 (RTL of commit ``8d6a9fa``, build/flow/synth).

=============  ========  =================================================
Unit           Cells     Note
=============  ========  =================================================
butterfly      15,353    16 multipliers, two transpose buffers
regfile         6,485    read select network, store-data registers
issue           6,456
lsu             4,613    FIFOs and store pipelines
fetch           4,283    two 256-bit line buffers per thread
ahb_if          1,429
sad (each)      1,310
thread_ctl        900
cdc               305
top               378    reset synchronizer and port logic
total          42,817    10,097 registers, 79 clock gates
=============  ========  =================================================

Cell area is 6,673 um2, or 7,409 um2 once every flop but the two reset
synchronizer stages becomes a scan flop. The macros add 9,666 um2.

The plan estimated 51,500 cells at 16 multipliers. Eight multipliers would
take about 3,800 cells off the butterfly (unit synthesis at 8 gave 14,907
cells against 18,676 at 16, before flattening), which moves the total further
from 50,000. ``NUM_MULT`` therefore stays at 16, the planned value and the one
nearest 50,000 within 8 to 16. The synthesis tool's own estimate was a miss of
134 ps, on a path from a fetch line buffer to the butterfly's clock-gate
enable.
