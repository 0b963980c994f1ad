Haridwar-VPU design review
==========================

The plan was reviewed before design work by readers who had no part in it and
had only the requirements and the plan. They worked concrete cases through it
and reported the faults they could show. A second reading of the plan later
added cases S1 to S5, a reading of the constraints and records against the
signed-off layout added S6 and S7, the metal-only change of release 1.1
added E1 to E8, the power and area recovery of release 1.2 added P1 to
P13, the 1.25 GHz grade of release 1.3 added G1 to G8, and the 2:1
derivative of release 1.4 added D1 to D11: D1 to D5 from a reading of that
job and its locked limits before filing, D6 to D11 found in the work. The RTL
repair of release 1.5 added F1 to F4: F1 and F2 the faults it repairs, F3
found in the work, and F4 from a reading of the changed RTL by a reviewer who
had no part in it, with a standalone bench of the butterfly against exact
C X C^T at 16 and 8 multipliers and a random four-thread bench of fetch;
release 1.6 repairs F4. Each row gives the failing case, its severity, what
was changed, and the bench run (``+test=NAME``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one transpose buffer, pass 2 cannot start until pass-1 row 7 has
       landed, about 18 cycles after row 0, so a transform takes 34 to 38
       cycles, and nothing stopped a pass-2 row from reading an incomplete
       column.
     - serious
     - Two transpose buffers used in turn; a pass-2 row waits for row 7 of its
       block.
     - bench ``workload`` (``FIGURE transform_cycles``), ``ops``
   * - R2
     - Independent unit and store arbiters with whole-bundle issue deadlock:
       thread 0 {QUANT, ST to memory 1} and thread 1 {QUANT, LD from memory
       1}, with the butterfly favouring one and the memory the other.
     - serious
     - One rotating priority for every arbiter; a thread is granted only when
       it gets all it needs.
     - bench ``contention``, ``random``
   * - R3
     - A scaling line commit that displaces an issued quantize read delays its
       write past the slot reserved at issue.
     - serious
     - The commit blocks quantize issue for its one memory cycle; only fetch
       reads are ever displaced.
     - bench ``contention``
   * - R4
     - A butterfly result of 128 bits written through one 64-bit bank port
       halves the quantize rate.
     - serious
     - Operands and results are register pairs across the thread's two banks.
     - bench ``workload``, ``ops``
   * - R5
     - Port words went to whichever thread issued first, so a stream could be
       split between threads or interleaved on an untagged port.
     - serious
     - Each port has one owner thread, taken at launch; receive or send by
       another thread is error 3.
     - bench ``exchange``, ``workload``
   * - R6
     - The first AHB transfer after ``hresetn`` was lost behind a two-flop
       release synchronizer but answered OKAY.
     - serious
     - ``hresetn`` is a synchronous reset with no synchronizer.
     - bench ``ahb_reset``
   * - R7
     - A short ``rst_n`` pulse during a pending launch lets the core accept a
       launch already answered ERROR, or execute one twice.
     - serious
     - A side accepts a request only after seeing it low since its own reset;
       the core holds its in-reset status until the AHB side has seen it.
     - bench ``core_reset``
   * - R8
     - Synchronous reset needs clock edges: ``pix_ready`` stayed high after
       ``rst_n`` fell, and state behind a closed clock gate never reset.
     - serious
     - Port handshakes gated by the core reset; the reset ORed into every
       clock-gate enable; clocks run during reset.
     - bench ``core_reset``; four-state reset simulation
   * - R9
     - FIFO full and empty tested at issue with the push or pop later lets a
       second send overflow the result FIFO.
     - serious
     - Credits at issue for the result FIFO; the pixel word is taken at issue.
     - bench ``contention``
   * - R10
     - Zone D at 50 um could not hold the butterfly.
     - serious
     - Zones sized by their content at about half full.
     - flow run: placement density map (runs/)
   * - R11
     - One source point per bump gives about 4.7% static drop over zone C.
     - serious
     - Each bump fed as points under its 16 um footprint; M8/M9 widened over
       zone C.
     - sign-off ``ir`` at the first full pass (runs/)
   * - R12
     - An error halt had no drain, so a launch could hand over a bank while a
       butterfly write still landed in it.
     - minor
     - Every halt waits until the thread's writes have landed.
     - bench ``ops``
   * - R13
     - Case analysis ``scan_en`` = 1 in the flow's constraints leaves gated
       registers untimed and shift paths without hold repair.
     - minor
     - The flow's constraints leave ``scan_en`` free.
     - flow run: shift-mode hold at FF
   * - R14
     - The bank read wire to the butterfly is about 230 um, not 150 um.
     - minor
     - Budget restated; store-data registers in zone C.
     - flow run: worst bank read paths after placement
   * - R15
     - The macro clock offset shrinks to about 18 ps at FF, so macro inputs
       from another zone need up to four delay cells.
     - minor
     - Budget restated; the flow decides on the kit's hold-buffer cells.
     - flow run: hold buffer share
   * - R16
     - The stated reason against facing two tall macros across the strip was
       wrong.
     - minor
     - Reason replaced by a routing one.
     - none needed
   * - S1
     - Two threads running the recommended transform schedule deadlock: each
       owns one buffer and waits for the other.
     - serious
     - Both buffers belong to one thread at a time; another thread's first
       pass-1 row waits until both are free.
     - bench ``contention``
   * - S2
     - A halt event raised during an AHB reset is never delivered, and blocks
       every later event, because the AHB side waits to see its request low.
     - serious
     - After ``hresetn`` the AHB side accepts a halt-event request that is
       already high.
     - bench ``ahb_reset``
   * - S3
     - The asynchronously asserted core reset reaches some flops before a clock
       edge and others after it, so a store in flight can write a wrong word.
     - serious
     - A third, ordinary flop after the reset synchronizer; the logic uses only
       its output.
     - bench ``core_reset`` (store in flight); structure of ``vpu_reset_sync``
   * - S4
     - With rotation every cycle, a thread that needs the multipliers never
       finds them free when it is first, behind a thread streaming transforms.
     - serious
     - The priority stays on a thread that is ready but for a busy or taken
       unit or memory, until it issues.
     - bench ``contention``
   * - S5
     - The plan did not say whether a launch releases a port it does not name.
     - minor
     - Each accepted launch sets the thread's ports afresh; unowned ports can be
       taken by any launch.
     - bench ``exchange``
   * - S6
     - In sign-off's ``shift`` mode the crossing exceptions between ``clk``
       and ``hclk`` also covered the chain 0 path through the lockup latch,
       so its hold at FF was never checked, though in shift both clocks come
       from the tester in phase.
     - serious
     - In ``shift`` the two clocks are timed as one synchronous pair; only
       functional crossings keep their bound, excepted by register clock pin.
     - run 008: lockup latch paths at SS and FF
   * - S7
     - ``scan_en`` was a constant in both sign-off modes, so its tree to about
       10,700 scan-enable and test-enable pins had no setup, hold or slew
       check; a slow or racing enable would break the first shift or capture.
     - serious
     - ``scan_en`` is a timed input of the ``shift`` mode with the scan ports'
       budget.
     - run 008: ``scan_en`` paths at SS and FF
   * - E1
     - The first revision switch left the read term of 0x001C in the read
       multiplexer at revision 1, where no transfer can reach it, so the
       base would have carried part of the new function as dead logic and
       the change would have been only a decode.
     - serious
     - At revision 1 the read term is 0 as well; the base has no logic of
       the new register.
     - eco stage: changed endpoints include ``ahb_hrdata[7:0]``
   * - E2
     - Random values of the registers and ports found the read data changes
       but not the four address-decode endpoints (``data_valid``,
       ``data_window``, ``hreadyout_q``, ``hresp_q``): 0x001C is one address
       in 2^14, and no vector of 16,384 hit it.
     - serious
     - Endpoints that agree on every vector are proved one by one with an
       SMT solver; the four were found changed there.
     - eco stage: ``changes.txt``; sign-off ``equiv`` on the changed layout
   * - E3
     - Taken as new logic, the new netlist's cones of the read data were
       79 gates reading 124 base nets, since synthesis had built the
       multiplexer anew, which would need about 150 spares.
     - serious
     - The change is the old net XOR the difference of the new and the old
       cone, both down to registers and ports; synthesis reduces that to the
       new terms (81 spares).
     - eco stage: the patch's spare count
   * - E4
     - The difference logic first read the AHB inputs at the ports, ahead of
       the port and hold buffers, so its new paths into the decode registers
       would have had no hold margin at FF.
     - serious
     - A buffered copy of a port or register is taken as that source, and
       the copy that the old logic reads is chosen.
     - sign-off ``slack`` of the changed layout (hold at FF)
   * - E5
     - With the change's top layer lowered to M6, the router took up every
       net that had wires on M7, 7,626 nets, and lost 20 ps of setup and
       hold.
     - serious
     - The change routes on the base's signal layers, M1 to M7, and
       sign-off's ``frozen`` check holds the grid's M8, M9 and their vias.
     - sign-off ``frozen``
   * - E6
     - Tied clock pins of the spare flops showed as unclocked registers in
       the placement landing check, and the equivalence check read no
       Liberty for the RVT spares.
     - minor
     - The landing check leaves out the spare flops' clock pins alone; the
       synthesis library list has every RVT group.
     - CI: ``ci-flow``, ``equivalence``
   * - E7
     - A base with seven more spares in each cluster of zones A and B routed
       to 359 ps of insertion delay and 96 ps of skew: the zone padding took
       the latest zone's mean afresh each round, so a buffer that overshot
       raised the target and the late zones were padded as well.
     - serious
     - The padding target is the latest mean before any padding, and the
       spare table is the first one (341 ps, 68 ps).
     - run 009: ``make checks``, ``make checks-eco``
   * - E8
     - The comparison of the views without derates allowed 40 ps for the
       derates' share of every input check; the AHB address inputs, whose
       paths now run to the spares of zone A, read 41.1 ps.
     - minor
     - The bound is 5% of the path and the capture clock's insertion:
       75 ps for the AHB inputs, 40 ps for the core clock's ports.
     - run 009: ``make handoff-compare``
   * - P1
     - Release 1.1 spent 6,739 of its 8,225 hold cells (541 of 667 um2) on
       scan links. The chains were stitched by location before the clock
       tree existed, and 7,197 of the 10,724 links joined flops on different
       leaves, each missing hold in shift by the skew between the leaves.
     - serious
     - After the tree the flops of each chain are taken leaf by leaf
       (``flow/scan_restitch.tcl``), head, last flop and the pairs of a
       synchronizer kept.
     - run 010: ``make power-classes`` (hold cells by endpoint)
   * - P2
     - The chains ordered by leaf came back with 6,000 links across leaves:
       timing repair after the tree moved flops between leaves to close near
       misses.
     - serious
     - Repair leaves the clock tree alone (``SKIP_LAST_GASP``).
     - run 010: the stage's count of links across leaves and the hold table
   * - P3
     - The chains were first walked forward from their inputs, and the walk
       stopped at the buffer trees and inverter pairs that repair puts on
       scan wires (the reset flop's scan output runs behind its whole
       fanout), so only the first 64 flops of chain 0 were found.
     - minor
     - Each scan input is traced back to its source through buffers and
       inverters, and a chain that does not end at its ``scan_out`` stops
       the stage.
     - run 010: ``make checks`` (chains, scan shift)
   * - P4
     - A macro's clock buffer hung on a padding net loads the whole zone with
       its wire: seven bank macros on one padding net made zone C 23 ps
       later than the zone padding had set it.
     - serious
     - Macros take their clock from the zone trees below the padding, or
       from a feeder of their own at the zone's tap where no tree net is
       early enough.
     - run 010: ``make checks`` (clock tree per macro group)
   * - P5
     - With the RVT delay cells free for hold, setup repair took them as
       buffers (an HB1 cost 81 ps on a late path once routed) and slew repair
       as well (four in a row cost a local store's address 540 ps).
     - serious
     - On global routes the delay cells are barred for setup and slew
       repair and free for hold, in a repair of the flow's own that replaces
       the stage's (``flow/global_route_repair.tcl``). After the tree, setup
       and hold stay one call with them free, since a split moved the tree.
       The threshold stage after routing lowers the cells of any path still
       short of its margin.
     - run 010: sign-off ``slack``
   * - P6
     - Copies of the SAD units' clock gates, each in the middle of its third
       of the unit, left the gates' enables, which come late from the issue
       grant, up to 90 ps short on global routes.
     - serious
     - The copies of a gate whose enable has less than 200 ps of slack before
       the tree stand with the gate.
     - run 010: sign-off ``slack``
   * - P7
     - Hold cells at bank macro enables reached 383 ps of slew at sign-off,
       against the library's 320 ps; the flow's last repair came before them.
     - serious
     - Slew and load are repaired after hold on global routes, with a 15%
       margin, and hold once more after that.
     - run 010: sign-off ``electrical``
   * - P8
     - The threshold stage took back whole rounds of swaps: a swap also slows
       the nets that it loads and the clock leaf of a register, so a path
       with none of the round's cells fell below the margin, and the timer's
       names of cells in buses did not match the database's.
     - minor
     - Swaps are taken back on the failing paths, on the cells that load
       their nets and, for registers, on their clock leaves; names are
       matched with their escapes.
     - run 010: ``6_vt_swap.txt`` of the final report
   * - P9
     - Timing repair after the tree moved a local store's stage gate 100 um
       from its registers towards its enable, and the tree behind it ended
       the block's latest branch (331.4 ps of insertion delay).
     - minor
     - Clock gates and their copies are held in place once the trees are
       built.
     - run 010: ``make checks`` (clock tree)
   * - P10
     - The final report of the metal-only change ran the threshold stage a
       second time on the patched database, swapped 8,736 cells' thresholds
       and broke sign-off's ``frozen`` check of the base layers.
     - serious
     - The stage runs on the block's own layout only, not on the flow's
       eco variant.
     - run 010: sign-off ``frozen`` of ``vpu-eco``
   * - P11
     - The equivalence checker left 3,602 registers behind the layout's
       copies of clock gates unpaired on the change's routed netlist and
       ended without an answer.
     - minor
     - The copies are folded into their gates before the check, once their
       inputs are traced back to their gate's.
     - run 010: ``make eco-change``
   * - P12
     - The power script refused sign-off's report where Liberty gives a cell
       negative internal power (-2.7e-15 W on one gate).
     - minor
     - Negative values are read in the internal and total columns only.
     - ``make power-classes``
   * - P13
     - A macro clock pin that was still late in the last round of the
       macro clock stage was moved to an earlier net and never read back: on
       the base of revision 1 a bank went onto a zone's feeder 46 ps ahead of
       its target, and that layout's routed skew came to 113 ps against the
       limit of 80 (release run on commit ac9a6f6, own checks of the change).
     - serious
     - Pins still early after the rounds get small buffers in front until
       they are within 5 ps (``flow/post_cts.tcl``); the release layout had
       none early and is unchanged.
     - run 010: ``make checks-eco`` (clock tree)
   * - G1
     - Setup repair after the tree ran in one call with hold repair, once
       the RVT delay cells were free, and took 969 of them as buffers in
       release 1.2 (an HB1 cost 81 ps on one path). Timed at 800 ps, the
       crossing from the AHB staging registers to the scaling memory, which
       passed four of them, missed its one-period bound.
     - serious
     - Setup is repaired first with the delay cells barred, then hold with
       them free (``flow/post_cts.tcl``).
     - run 011: path classes (crossings), delay cells by name in the layout
   * - G2
     - The shift mode bounded the crossings by a literal 889 ps, so a faster
       grade would have kept the slower grade's bound.
     - minor
     - Every SDC takes the core period from one parameter,
       ``VPU_CLK_PERIOD`` (``constraints/period.sdc``), which stops the
       session when it is unset.
     - run 011: sign-off ``slack`` of ``vpu-1g25``, mode ``shift``
   * - G3
     - Sign-off's power check of the 800 ps configuration ran the workload
       at the bench's default period of 889 ps and failed its period item.
     - minor
     - The 1.25 GHz configuration passes ``+period_ns=0.800`` to the
       workload.
     - run 011: sign-off ``power`` of ``vpu-1g25``
   * - G4
     - Each bit of a thread's decoded head select loaded 64 mux gates. On
       release 1.2's layout timed at 800 ps, the issue stage's paths from
       the select through the decode and the grants missed by up to 67 ps,
       and the placed estimate of a new layout by 141 ps.
     - serious
     - Four copies of the select, each for 16 bits of the bundle
       (``rtl/fetch_thread.sv``).
     - run 011: path classes; locked bench at 16 and 8 multipliers, mutants
   * - G5
     - A SAD unit's clock gate took the issue grant as its enable in the
       issue cycle. The gate's clock pin sits a gated tree ahead of the
       unit's registers, and that enable missed 800 ps after every other
       class had met it.
     - serious
     - The request stage runs on the free clock and the gate opens from the
       cycle after issue (``rtl/sad.sv``); no latency changes.
     - run 011: path classes; locked bench, mutants
   * - G6
     - A clock gate's copy stood halfway between the gate's middle and its
       own registers. Once the placer pulled one local-store stage's
       registers to the bank macros, a gate stood 100 um from them, and
       that trial's routed tree came to 361 ps of insertion delay and 82 ps
       of skew, against 350 and 80.
     - serious
     - Copies stand at most half a span (24 um) from their own registers'
       middle (``flow/cts.tcl``).
     - run 011: ``make checks`` (clock tree)
   * - G7
     - The lock now holds the 1.25 GHz limits, which the commits of
       releases 1.1 and 1.2 do not have, so their lock check fails when a
       rebuild has the lock beside it.
     - minor
     - Older releases are rebuilt without the lock beside the checkout,
       where the lock check has nothing to compare (runs/README.rst).
     - run 011: lock check on a clone of e41107f with and without the lock
   * - G8
     - The threshold stage raised the AHB read data paths to RVT, where they
       slewed at up to 100 ps a stage, and the slow timing model's
       clock-to-output arc of ``ahb_hrdata[10]`` came out 6.8 ps above the
       routed block's, past the 5 ps that the views are held to. With those
       cells at their threshold it was still 5.1 ps above: the model writer
       chose load points at 0.78 and 5.76 fF for that arc, and the straight
       line between them reads high at the top's 4.78 fF.
     - minor
     - The cells between the ports and their first registers keep their
       threshold (``flow/vt_swap.tcl``); the view comparison explains AHB
       output differences up to 6.5 ps on the pessimistic side
       (``scripts/handoff_timing.py``).
     - run 011: ``make handoff-compare``
   * - D1
     - The locked die goal of the derivative (35,720 um2) is less than one
       rounding step above the outline rule. At 2:1 the frozen area gives a
       die of 265.25 x 133.92 = 35,522 um2, and 1.1% more scan-cell area
       rounds the width up to 35,753 um2, over the goal.
     - serious
     - The outline is computed once from release 1.3's netlist; the script
       takes the steps that meet both goals nearest 52% and fails when none
       does (``flow/outline.py --limits``).
     - CI ``outline-self-test``: the committed outline equals the computed
       one, and two bad goals fail
   * - D2
     - The job let CI grow to 40 minutes against its 20-minute aim.
     - serious
     - The aim stands; the derivative's steps run beside the metal-only
       change.
     - CI record of a clean clone (runs/ci-landing-checks.rst): 26 min 46 s
       on a loaded machine, over the aim, as the strip's alone was
   * - D3
     - Shared scripts reworked for an outline parameter would move the
       strip's layout, since cell names follow the order of creation, and
       leave the 1.3 product rebuilt differently, with the metal-only patch
       changed and 800 ps closure reopened.
     - serious
     - The plan change landed alone first, accepted by a byte-for-byte
       comparison with a build of d8487de.
     - run 013: strip's routed DEF and netlist, the change's base and the
       patch equal to release 1.3's
   * - D4
     - Sign-off's clock check holds port-path registers within 44.5 ps of
       the mean arrival at every corner. The strip kept ``pix_`` and
       ``res_`` registers on one zone tree, while a 2:1 plan may put them
       on trees over 100 um apart.
     - serious
     - Both port groups stay in zone E, on one zone tree, 130 um apart at
       most.
     - run 013: sign-off ``clocks`` of ``vpu-2to1`` (20.7 ps at most);
       ``scripts/port_group_arrivals.py`` per group (9.0 ps at most)
   * - D5
     - The own checks carried the strip's constants: the floorplan check
       wanted 4:1 and the strip's macro edges, and the power-sources file
       holds bumps up to x = 367 um, off a 265 um die, which an include
       cannot override.
     - serious
     - Each check takes the aspect, macro edges, pin sides, zones, chains
       and spare clusters from the layout's plan; ``vpu-2to1`` includes its
       own power sources.
     - ``make checks`` and the floorplan check on both layouts; bad inputs
       ``firmware_south_2to1.def`` and ``two_chains.plan``; run 013:
       sign-off ``ir`` of ``vpu-2to1``
   * - D6
     - A bank pin channel whose row piece reaches 14 um keeps its rows, and
       the tap step put 832 end caps under the channels' blockages, which
       detailed placement refused (DPL-0033), in the first placement of the
       stacked candidate (17.4 um channels).
     - minor
     - The floorplan script stops with FLW-904 on such a channel
       (``flow/floorplan.tcl``).
     - CI ``plan-self-test`` (``tests/cases/plan/wide_bank_channels.plan``)
   * - D7
     - The spare rule places a cluster among a unit's cells in a zone, and
       stopped the flow in both 2:1 candidates, whose 12 um zone A held no
       ``thread_ctl`` cells once placed.
     - minor
     - Such a cluster goes along its zone, with a warning (FLW-951), which
       the strip never meets.
     - run 013: spare report; the floorplan check's ``spare_clusters``
   * - D8
     - The strip's make exports ``VPU_CLK_PERIOD`` (800), and a sub-make
       for the derivative took it over its own default, so CI and ``make
       signoff`` would have built the derivative at 800 ps. Found by
       reading the makefiles before the first such run.
     - minor
     - The derivative's sub-make names its period (``DERIVATIVE_MAKE``).
     - CI ``ci-2to1``: the derivative's synthesis log of a clean clone
       reads the clock of 889 ps
   * - D9
     - The lock now holds the derivative's limits, which release 1.3's
       commit does not have, so its lock check fails when a rebuild has
       the lock beside it.
     - minor
     - Releases 1.1 to 1.3 are rebuilt without the lock beside the
       checkout, as G7 did for 1.1 and 1.2 (runs/README.rst).
     - run 013: lock check on a clone of d8487de with and without the lock
   * - D10
     - The derivative's core is 260.9 um wide, so its east VSS bump would
       overhang the edge and none stands east of x = 207.6 um, while zone E
       packs the four local-store macros (14 mW) into the east 44 um. With
       the strip's grid the first layout dropped 5.5% on VDD and 5.8% on VSS
       there.
     - serious
     - The derivative's plan gives the local-store macros the banks' grid
       of their own (``macro_grid`` rows read by ``flow/pdn.tcl``).
     - run 013: sign-off ``ir`` of ``vpu-2to1``, 2.10% and 1.95%
   * - D11
     - Setup repair after the tree removed ``rst_n``'s port buffer in the
       derivative's first layout, and sign-off's port check failed; the
       same layout left four pixel inputs 1.4 ps short of hold at FF.
     - serious
     - A port whose net meets logic with no buffer gets one back after
       repair (``flow/post_cts.tcl``); the threshold stage ends with hold
       passes (``flow/vt_swap.tcl``), which first acted in run 014.
     - run 013: sign-off ``electrical`` and ``slack`` of ``vpu-2to1``
   * - F1
     - An 8-bit residual block with row means of about 128 or more: the
       butterfly wrapped E_k and O_k to 16 bits, so a pass-2 sum beyond
       16 bits came out wrong (a flat block of 255 gave 0xFF80 for 0x7F80).
     - serious
     - Exact 17-bit sums with the multipliers kept at 16 x 14 (upper bits
       against twice the coefficient, the coefficient in the addend for the
       low bit); sat16 after each pass; revision 3.
     - ``+test=transform_range``, ``ops``, ``random``, ``contention``,
       ``workload``; the reviewer's butterfly bench (0 mismatches in about
       35,000 rows and writes at each multiplier count)
   * - F2
     - Thread 0 runs 48 bundles straight while three threads fetch: the
       round robin grants the three others in the first three cycles of a
       line, and the first bundle of the next line issues a cycle late.
     - minor
     - At the last bundle of a line the thread asks for the line after the
       next one; the line is kept only once the thread has left the buffer.
     - ``+test=fetch_straight``
   * - F3
     - The line after a jump's target comes from the refetch, and with the
       target at bundle 1 its request has three cycles: in
       ``fetch_straight`` bundle 108 after the LOOP to 105 issued one cycle
       late in five of twenty passes.
     - minor
     - None in the RTL: the interface counts that line in the refetch and
       bounds it (first bundle of the line after the target within 10
       cycles of the LOOP or JMP).
     - ``+test=fetch_straight`` (bundle 108 held to that bound)
   * - F4
     - A one-cycle stall at the last bundle of a line in the cycle in which
       its early line is granted: the line is dropped, the thread asks again
       only from the next line's first bundle, and with the three other
       threads granted first the first bundle of the line after that
       issues a cycle late, in a straight run after the stall.
     - minor
     - The thread asks for the early line in every cycle at the last bundle
       until it moves on, so the request covers the cycle in which that
       bundle issues and the three after it (release 1.6).
     - ``+test=fetch_wait`` (waits of 1 to 3 cycles at five last bundles of
       each pass, sender launched at eight cycles; failed at bundle 152 in
       three of them before the change)

The second reading left open, and the specification now settles, the unit
latencies (4, 5 and 4 + 32 / ``NUM_MULT``) and the FIFO depths (8 words each).
