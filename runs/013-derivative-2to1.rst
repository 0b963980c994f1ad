Run 013: release 1.4, the 2:1 derivative
=========================================

Release 1.4 adds a second layout of release 1.3's RTL, ``vpu-2to1``, for a
2:1 floorplan slot, signed off at 889 ps; the 4:1 strip stays release 1.3's
layout. This record covers the change that made the outline and floorplan a
parameter of the flow, the derivative's outline, the two floorplan
candidates and why one won, the faults that the first layouts showed, and
the derivative against the strip.

The outline and floorplan as a parameter
----------------------------------------

The zone, floorplan, pin, clock-tap, spare and report scripts read each
layout's plan (``flow/plan/vpu.plan``, ``flow/plan/vpu-2to1.plan``) in
place of the strip's constants, and ``make LAYOUT=...`` selects the plan,
the frozen outline and the build folder. The change was accepted by a
byte-for-byte comparison with run 011's build of d8487de:

.. list-table::
   :header-rows: 1

   * - File
     - Working tree before 2dfeac9
     - Clone of 2dfeac9
     - Clone of 3c0c92b
     - Clone of a099d3e
   * - strip's routed DEF (``build/flow/final.def``)
     - equal
     - equal
     - equal
     - equal
   * - strip's routed netlist
     - equal
     - equal
     - equal
     - equal
   * - the change's base, routed DEF (``build/eco-base/final.def``)
     - equal
     - equal
     - equal
     - equal
   * - the metal-only patch written again (``eco/patch.tcl``)
     - equal
     - equal
     - equal
     - equal

Each clone ran ``make final`` and ``make eco-change``; the patch row is
``make eco-patch``, which compares the patch written on the rebuilt base
with the committed one. 3c0c92b adds the port-buffer and hold steps below,
and a099d3e the macro grids by plan, none of which changes anything in the
strip or its base. The GDS files were not compared: they carry write dates,
and the first bytes in which they differ are those dates. The stages'
databases of the working-tree build were also equal to run 011's, stage by
stage, through the global placement.

Outline
-------

``make outline-freeze LAYOUT=vpu-2to1`` on release 1.3's synthesized netlist
(run 011's build, 45,189 cells) wrote ``flow/outline-vpu-2to1.mk``::

  # cells 7101.5 um2, with scan 7890.3 um2 (10820 flops), macros 9666.4 um2; core 260.928 x 129.600 um, 51.9% used;
  # die 265.248 x 133.920 um, 35522 um2, 1.98:1

The next width step would give 35,753 um2, over the locked 35,720. CI
computes the outline again from its own synthesis and compares it, and the
script fails on two bad goal files (area under any outline at 52%, and an
aspect window out of reach).

Floorplan candidates
--------------------

Two plans were taken through placement, clock tree and global routing at
889 ps, from the same synthesis (``make grt``):

- stacked (``flow/plan/vpu-2to1-stacked.plan``): zone C as the two bank rows
  along the north and south edges of a 141 um column, zone D the band
  between them for the butterfly, the SAD units and the read select
  network, the scaling memory in the middle of the south row. Its aim was a
  shorter bank read: every bank within about 100 um of the operand
  registers;
- columns (``flow/plan/vpu-2to1.plan``): the strip's zones in the strip's
  order, each a column of the full height (A 12, B 45, C 104, D 56, E 44 um).

The stacked plan's first placement stopped in detailed placement
(DPL-0033): its north row spread over the whole column left pin channels of
17.4 um, whose row pieces the tap step kept, and 832 end caps fell under the
channels' blockages. The north row was narrowed to 80% of the column
(channels of 10.2 um); the floorplan script now stops on such channels
(FLW-904, design review D6). Both candidates also stopped at the spare
cells: zone A, 12 um wide, held no ``thread_ctl`` cells once placed, and the
rule placing that cluster among them found none (D7).

.. list-table::
   :header-rows: 1

   * - Figure
     - Stacked
     - Columns
   * - Placed, setup WNS with ideal clocks
     - +64.3 ps
     - -43.8 ps (2 endpoints, TNS -75 ps)
   * - Placed, routing estimate, top 1% / top 5% (H, V) of the target
     - 1.088 / 1.028, 0.937
     - 0.997 / 0.913, 0.893
   * - Global placement HPWL
     - 559,473 um
     - 566,070 um
   * - After the tree, setup WNS (flow)
     - +25.3 ps
     - +23.2 ps
   * - Global route, setup WNS / TNS (flow, after repair)
     - -57.1 ps / -3,524 ps
     - 0.0 / 0
   * - Global route, gcell edges over the adjusted capacity
     - 1,033 (1,093 tracks)
     - 79 (79 tracks)
   * - Global route wire length
     - 903,911 um
     - 869,395 um

At placement the stacked plan looked better, but the placer had put the
butterfly in the west half of its band, next to ``issue``, and the read
select network, the SAD units and the store-data registers in the east half,
under the north bank row. The selects that ``issue`` registers then crossed
about 100 um of the band: the worst path at global route ran from
``u_issue.load_store[0]`` through an inverter slewing at 265 ps into
``u_regfile.g_store[0].store_word[18]`` (-57 ps), and the congestion
gathered at x = 163 to 170 um, y = 60 to 73 um, where the butterfly's
nets, the read select network and the local store's store-data paths met.
In the columns plan ``issue`` spreads from zone B into zone C beside the
read select network that its selects drive, and the butterfly fills zones D
and E. The pictures of both placements (``make picture``) showed the same
split. The columns plan met setup at global route with a tenth of the
congestion and 4% less wire, and was taken to detailed routing.

The derivative's first layouts
------------------------------

The columns plan's first routed layout (``make final LAYOUT=vpu-2to1``)
came out of the flow with +24.2 ps of setup and +1.0 ps of hold. Its
sign-off run (``signoff run signoff/vpu-2to1.toml --record``, stopped
once the first failures were read) failed three items::

  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
  FAIL  slack        37 of 39 items passed
        fail hold/func/FF: -0.001426 ns (at least 0), pix_data[34] to u_lsu.u_pixel_fifo.port_word[34]$_DFF_P_/D;
             4 of 23223 endpoints miss, by 0.003257 ns in all
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 5.5117 % (at most 3), 38.6 mV at u_lsu.g_store[3].u_ram.u_macro (254.728, 23.016)
        fail drop/VSS: 5.8179 % (at most 3), 40.7 mV at u_lsu.g_store[3].u_ram.u_macro (254.728, 23.4)

- ``rst_n``: the port buffer was in place after placement and gone after the
  tree. Setup repair after the tree removed it (and a slew buffer that
  repair had put in front of it) as a buffer it could drive around, and the
  reset synchronizer's two flops took the pin's net directly. In the strip
  the same repair had left ``rst_n``'s buffer alone. After repair, a port
  whose net meets a cell other than a buffer, an inverter or a tie cell now
  gets a buffer beside its pin again, held from later repair
  (``flow/post_cts.tcl``).
- Hold at the pixel port: the four inputs' registers hang on zone E's tree,
  19 ps after the registers that sign-off takes as the ports' reference at
  FF, and the routed wires left them 1.0 ps of the flow's 8 ps margin. The
  threshold stage now ends with passes that raise the data cells of paths
  short of the hold margin by one threshold (``flow/vt_swap.tcl``). The
  next layout met the margin after routing (+8.0 ps in the flow), so these
  passes found nothing to do there and have not yet been seen to act.
- IR drop: the drop map (20 um bins) stayed between 5 and 14 mV over zones A
  to D and rose to 20 to 40 mV over the east 45 um, zone E. The core is
  260.9 um wide, so the VSS column at x = 257.6 um would put its pad over
  the edge, and no VSS bump stands east of x = 207.6 um; the four
  local-store memories (14 mW) stand there within 44 um, their current
  rising through the core's M5 straps alone. The plan now gives the local
  store the banks' macro grid (M5, M6 and M7 over each macro up to M8),
  which ``pdn.tcl`` builds for every ``macro_grid`` row. With it the next
  layout read 2.10% on VDD and 1.95% on VSS, the worst now at bank macros.

Run 013: the derivative signed off
----------------------------------

With those three fixes (commits 3c0c92b and a099d3e) the derivative was
built again from its floorplan, and
``signoff run signoff/vpu-2to1.toml --record -D build=build/vpu-2to1 -j 4``
gave::

  PASS  lvs          7 of 7 items passed, 343 s
  PASS  slack        39 of 39 items passed, 1126 s
  PASS  power        4 of 4 items passed, 1157 s
  PASS  ir           2 of 2 items passed, 1810 s
  PASS  clocks       16 of 16 items passed, 3135 s
  PASS  drc          3 of 3 items passed, 3171 s
  PASS  mutants      2 of 2 items passed, 3302 s
  PASS  goals        7 of 7 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS vpu-2to1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
        setup/func/SS 0.030328 ns, u_fetch.g_thread[3].u_thread.head_way[3][2] to u_bfly.buffer_owner[1][1]
        hold/func/FF 0.004986 ns, u_bfly.request_group[3] to the scaling memory's addr_in[2]
        drop/VDD 2.1026 %, 14.7 mV at u_regfile.g_bank[1].u_copy1.u_macro
        drop/VSS 1.9457 %, 13.6 mV at u_regfile.g_bank[6].u_copy0.u_macro
        port_skew/func/SS/clk 0.020686 ns (at most 0.04445); 0 of 170 port registers over

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Derivative at 889 ps, run 013
     - Strip at 889 ps, run 011
   * - Setup, func, SS with 5% OCV
     - >= 0
     - +30.3 ps
     - +111.1 ps
   * - Setup, shift, SS
     - >= 0
     - +349.4 ps
     - +199.2 ps
   * - Hold, func and shift, FF
     - >= 0 (+5 aimed for)
     - +4.99 ps, just short of the +5 ps aimed for
     - +7.1 ps
   * - Core skew, flops and macro clock pins (own check)
     - <= 80 ps
     - 40 ps
     - 64 ps
   * - Core insertion delay (own check)
     - <= 350 ps
     - 272 ps
     - 336 ps
   * - Hold buffers (own check)
     - < 10% of cell area
     - 0.9% (78.8 um2)
     - 1.7% (156.9 um2)
   * - SLVT share (own check)
     - <= 32% of cells
     - 9.4%
     - 20.2%
   * - Static IR drop
     - <= 3% per rail
     - 2.10% VDD, 1.95% VSS (estimate)
     - 2.33% VDD, 2.38% VSS
   * - Scan chains (own check)
     - within 5%
     - 901 to 902 flops (0.1%)
     - 901 to 902 flops (0.1%)
   * - Utilization at the floorplan (own check)
     - 52%, within 2 points
     - 52.5%
     - 52.6%
   * - Die
     - area <= 35,720 um2; 1.9 to 2.1 for the derivative
     - 35,522 um2, 1.98:1
     - 35,720 um2, 3.95:1
   * - Power on the sustained workload (not a target)
     -
     - 169.71 mW (estimate)
     - 170.67 mW (estimate)

Every own check passed on the derivative (``make checks LAYOUT=vpu-2to1``),
the hand-off views passed ``make handoff-compare LAYOUT=vpu-2to1`` (262 pins
equal between the abstract and the DEF, every timing difference within 5 ps
or explained), and the floorplan check passed on its placed DEF in CI. The
strip's column is run 011's, whose layout this release keeps; it was built
for 800 ps, so its slack, threshold mix and hold cells at 889 ps are those
of a faster build.

Derivative against the strip at 889 ps
--------------------------------------

Setup endpoints by class at SS in the ``func`` mode (``make path-classes``
on each sign-off run's timing), worst slack in ps; no endpoint fails in
either:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints, strip
     - Worst, strip
     - Endpoints, derivative
     - Worst, derivative
   * - crossings
     - 647
     - 199.2
     - 647
     - 349.4
   * - ports, north
     - 67
     - 176.4
     - 67
     - 180.7
   * - ports, south
     - 143
     - 135.6
     - 140
     - 82.1
   * - ports, west
     - 462
     - 365.9
     - 462
     - 444.9
   * - macro inputs, bank
     - 1,248
     - 111.1
     - 1,248
     - 37.0
   * - macro inputs, firmware
     - 8
     - 167.4
     - 8
     - 70.5
   * - macro inputs, scaling
     - 8
     - 176.5
     - 8
     - 127.3
   * - macro inputs, local store
     - 296
     - 134.8
     - 296
     - 60.1
   * - issue into clock-gate enables
     - 145
     - 143.1
     - 120
     - 93.7
   * - bank read to operand register
     - 1,582
     - 139.2
     - 1,582
     - 50.3
   * - multiplier and butterfly arithmetic
     - 7,452
     - 120.0
     - 7,473
     - 31.4
   * - SAD accumulate
     - 943
     - 127.2
     - 945
     - 36.0
   * - issue and arbitration, other endpoints
     - 6,185
     - 119.7
     - 6,185
     - 30.3
   * - local store
     - 3,837
     - 141.6
     - 3,849
     - 66.4
   * - other
     - 980
     - 141.1
     - 948
     - 52.3

The derivative was built for 889 ps and the strip for 800 ps, so the
strip keeps about 80 ps more in every class. Within the derivative the
least slack sits in the issue stage and the butterfly's arithmetic, as in
the strip, and not in the bank read: its longest span from a bank macro's
pins to a butterfly operand register is 162 um (Manhattan, between cell and
pin positions of the routed DEF), against 197 um in the strip and about
180 um that the plan expected (specification, "The 2:1 derivative").

Timed at 800 ps as information (``--only slack -D clk_period=800``, its own
output folder), the derivative misses setup by 58.7 ps at 2,019 of 23,741
endpoints, the worst from ``u_fetch``'s head select into the butterfly's
buffer ownership; it is not signed off at that period.

Threshold voltage, standard cells by flavour (own check, spares and physical
cells aside):

.. list-table::
   :header-rows: 1

   * - Layout
     - Cells
     - SLVT
     - LVT
     - RVT
   * - strip, run 011
     - 56,206
     - 11,334 (20.2%)
     - 14,212
     - 30,660
   * - derivative, run 013
     - 52,921
     - 4,982 (9.4%)
     - 14,581
     - 33,358

Clock, from the flow's report of the routed block at SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - Strip, run 011
     - Derivative, run 013
   * - insertion delay
     - 272.5 to 336.1 ps
     - 231.4 to 271.6 ps
   * - skew
     - 63.7 ps
     - 40.2 ps
   * - zone means
     - 290.5 to 318.4 ps
     - 252.8 to 257.6 ps
   * - banks ahead of their flops
     - -4.7 to 35.4 ps
     - 10.2 to 26.6 ps
   * - local store ahead
     - 14.8 to 19.6 ps
     - 11.8 to 15.0 ps
   * - firmware, scaling ahead
     - 23.1, 9.3 ps
     - 6.3, 7.8 ps

Port groups against the clock's mean arrival at the registers
(``scripts/port_group_arrivals.py`` on each sign-off run's sink lines; a
register of a group is one that a port of the group reaches through logic
alone). Sign-off's clock check holds every port register within 44.5 ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``pix_`` registers (67), derivative
     - ``res_`` registers (81), derivative
     - ``pix_``, strip
     - ``res_``, strip
   * - SS
     - +7.7 ps
     - +6.2 ps
     - -18.5 ps
     - -19.5 ps
   * - TT
     - +7.7 ps
     - +8.3 ps
     - -19.8 ps
     - -20.7 ps
   * - FF
     - +6.9 ps
     - +9.0 ps
     - -20.4 ps
     - -21.2 ps

Each figure is the register of the group farthest from the mean. Both
groups of the derivative hang on zone E's tree, as the plan has it (design
review D4).

Hold cells by the endpoint that their chain serves (``make power-classes``):

.. list-table::
   :header-rows: 1

   * - Class
     - Strip: cells, um2
     - Derivative: cells, um2
   * - macro inputs
     - 555, 40.87
     - 68, 4.11
   * - scan links
     - 1,069, 66.08
     - 758, 44.50
   * - functional flop to flop
     - 505, 32.40
     - 295, 17.25
   * - ports
     - 220, 16.94
     - 185, 12.92
   * - clock-gate enables
     - 11, 0.64
     - 0
   * - all
     - 2,360, 156.92
     - 1,306, 78.78

Power by class on the sustained workload at the typical corner, in mW
(estimates, since the macros' power is abstract). These are the instances'
own power from sign-off's report; sign-off's power figure adds the
specification's 45 mW of macro power on top.

.. list-table::
   :header-rows: 1

   * - Class
     - Strip at 889 ps, run 011
     - Derivative, run 013
   * - macros
     - 117.8
     - 117.8
   * - clock network
     - 3.713
     - 3.263
   * - registers
     - 2.434
     - 2.272
   * - hold cells
     - 0.047
     - 0.029
   * - other logic
     - 1.666
     - 1.345
   * - standard cells
     - 7.861
     - 6.910
   * - all instances
     - 125.7
     - 124.7

Routed signal wire by layer, in um (``scripts/wire_by_layer.py`` on each
routed DEF):

.. list-table::
   :header-rows: 1

   * - Layer
     - Strip, run 011
     - Derivative, run 013
   * - M2
     - 109,427
     - 87,455
   * - M3
     - 170,898
     - 133,833
   * - M4
     - 205,040
     - 163,469
   * - M5
     - 154,474
     - 117,495
   * - M6
     - 214,162
     - 154,843
   * - M7
     - 64,337
     - 72,845
   * - all
     - 918,338
     - 729,941

The derivative has 20% less signal wire, most of it on M3 to M6, since
its blocks sit closer together in two dimensions, and slightly more on M7.

Release run
-----------

``make signoff NUM_CORES=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release`` on a
clean clone of 6b1939a, with an empty HOME and the lock beside it, ended
with exit 0 after 9,508 s::

  SIGNOFF PASS vpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS vpu-1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS vpu-2to1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PARTIAL vpu-eco (not signed off): 3 passed (lock, frozen, equiv)
  signoff: sign-off of the strip at both grades and of the 2:1 derivative, the change held to its base and proved, checks and hand-off views passed

In each of the three runs ``lock`` passed (3 of 3) and ``record`` passed
(19, 19 and 20 figures within 2% of runs/signoff.csv). ``make checks`` passed
on the strip (336 ps, 64 ps), the derivative (272 ps, 40 ps) and the change
(340 ps, 75 ps), and both layouts' views passed ``make handoff-compare``. The
rebuilt strip's routed DEF equals run 011's, and the rebuilt derivative's
equals the build that run 013's sign-off run read, byte for byte. The
earlier sign-off figures of this record are those of that run on that build.

What was not run or is open
---------------------------

- The hold passes of the threshold stage have not been seen to act, since
  the derivative's final layout met the hold margin before them.
- The derivative's sixteen bank pairs take 26 um each, so its zone C is as
  wide as the bank rows; a plan that frees room there was not tried.
- The firmware and scaling memories' clock pins came out 6 and 8 ps ahead
  of their flops, short of the 20 ps target; their buffers found no earlier
  net within reach. Hold into both passed at FF (+4.99 ps at the scaling
  memory's address is the block's least hold slack).
- DRC, as for the strip, checks a sample of the die's windows; only the
  default draw was run on the derivative.
- Every figure that involves a macro is an estimate, as for the strip.
