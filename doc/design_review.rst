Design review
=============

The plan was reviewed against the requirements before design work, and the
cases below were worked through it. A second reading of the plan added the
cases D1 to D5, and the power work added D6. The testbench's sign-off results
added F1 and F3, mutants that no run catches, and F2, two same-edge cases of
the interface specification (Order where requests meet) that no run reached. The
record queue, which replaced the record buffer and both record slices after
RTL freeze, was reviewed in the same way against the requirements, the
specification and the change, and added Q1 to Q7. The grouped queue write of
run 21, a power change after release 1.0, was reviewed in the same way and
added G1 to G5. The frame status register of release 1.2 was reviewed against
the requirements, the plan and the changed specification, and added S1 to S4.
The closure plan of the 125 MHz speed grade was reviewed against the
requirements, the plan's section and the classes measured on the layout of
release 1.2 at 8.0 ns, and added T1 to T5. The plan of release 1.4, the
spare pool and the metal-only ECO, was reviewed before design work (M1 to M5),
and the specification written from it was reviewed against the requirements by
a reviewer who had no part in it, which added M6 to M10. The first whole
sign-off of the base with spares added M11. The compact outline of release 1.5
was reviewed before design work (C1 to C4), and its specification, with the
settings and the first layouts that realize it, was reviewed against the
requirements by a reviewer who had no part in it, which added C5 to C9.
The plan of release 1.6, the memory test through the register port, was
reviewed before design work and added B1 to B3.
Each row gives the failing
case, its severity, the fix now in the specification, and the testbench run or
layout run that covers it. The testbench runs are named by their ``+test``
value.

.. table::

   ====  ==============================================  ========  ==================================================  ==================================
   case  failing case                                    severity  fix                                                 covered by
   ====  ==============================================  ========  ==================================================  ==================================
   R1    A weight change between frames reaches the      serious   A frame-start marker travels with each beat, and    ``settings``
         last beats of the previous frame, which are               each stage that uses a setting loads its own copy
         still in the blend stages. Leak and steps                 when the marked beat arrives
         fail the same way
   R2    A region moved in two writes is split by a      serious   Settings are staged and taken only at a frame       ``settings``
         frame that starts between them                            start with commit set, which then clears
   R3    With the record carried as a shift through      serious   A gated record buffer per lane, and stage banks     power runs ``idle``, ``partial``
         eight stages, partial load is 50 to 65% of                gated by the active flag, which gave 55.6% on the   and ``workload`` on the final
         full load against the limit of 40%                        final layout (run 11). Then the record queue (Q1).  layout (``make own-power``)
                                                                   Still open
   R4    A host table read riding a bubble loses its     serious   The read is captured at a fixed edge after issue,   ``tables``
         word to the pixel behind it                               and the register file copies it one edge later
   R5    A register-port reset lets a late acknowledge   serious   The core drops an unissued access when its          ``reg_reset``
         of a waiting access complete the next request             synchronized request falls, an issued access
                                                                   acknowledges at a fixed time, and the reset's
                                                                   minimum length covers the core's reaction
   R6    A repeated model write after a core reset       serious   Every table write is one self-contained 32-bit      ``core_reset``
         writes a half that the reset cleared                      access with a half mask, and the read-data
                                                                   register has no reset
   R7    Records accepted ahead of their targets add     serious   Records and targets are accepted together           ``offset``
         the gap to the latency, and a reset then
         pairs pixels with the wrong targets
   R8    A reset near a table-write edge writes a        minor     The flops that select a write are cleared by a      ``core_reset`` and the SRAM
         partly cleared address                                    synchronous reset, and address and data come        wrapper's structure (the macro
                                                                   from unreset holding registers                      model has no timing checks)
   R9    TopMetal1 straps over the pin band alone        serious   Each macro gets VDD and VSS straps over both its    floorplan check and the first
         leave every SRAM array unpowered                          pin band and its array band                         routed layout's grid check
   R10   The size ceiling of 62,000 cells is twice the   none      Not adopted. The ceiling is the specification's,    cell count in the run records
         planned 31,000                                            and the planned count is tracked against it
   R11   The throughput goal equals the four-lane peak   minor     The workload run measures the steady window with    ``workload``
         and leaves no margin                                      the outputs always ready, at the design's period
   D1    A host read during a stall is captured in the   serious   Each lane has its own host capture register,        ``tables``
         pixel capture register and overwrites the                 loaded at the fixed edge. Pixel capture
         word of the active beat ahead of the bubble               registers load only on advance
   D2    A reset that reaches the write-enable and       serious   The write enable and address select come from       ``core_reset`` and the wrapper's
         address flops at slightly different times                 flops cleared by the fully synchronized reset.      structure
         writes a wrong word                                       Address, data and mask have no reset
   D3    A register-port reset clears the address and    serious   The register side's holding registers have no       ``reg_reset``
         data of a write that the core still issues                reset and load only when a request is accepted
   D4    A commit left pending from an earlier set       serious   A write to any staging register clears commit       ``settings``
         lets a frame take a half-written set
   D5    The lifetime of arm and force was open, and a   serious   Arm and force act in exactly the frame that takes   ``settings``
         pixel could reopen without end                            a commit, and are 0 in later frames until the
                                                                   next commit
   D6    A ten-entry record buffer clocks and holds      minor     Eight entries, until the record queue replaced      every run, and a six-entry trial
         three entries that no beat can use                        the buffer. The queue has eleven (Q7)               that fails ten runs (run 10)
   F1    A mutant that holds A_REN of lane 0's waveform  none      None needed, since no output can show it. The       the mutants check (28 of 30
         macro at 1 survives every run. The macro then             macro output is loaded only by the stage 2 bank     caught in run 22, this one and
         also reads during a host write and shows the              for an active beat and by the host capture          F3 left) and ``tables``
         written word                                              register after a read, and the bubble of a write
                                                                   is neither. A copy of the RTL with the change in
                                                                   all four lanes and an unchanged macro beside each
                                                                   passed every run, and the two outputs differed in
                                                                   800 to 21,200 cycles of each run but never when a
                                                                   register loaded them
   F2    No run let a frame start meet a staging write   minor     The walk of the ``collision`` run moves the         the end of ``settings``,
         or a COMMIT write at one core_clk edge, so the            frame's first beat from three edges before to       ``collision`` and ``make
         outcomes that the interface specification                 three edges after the write's edge, for every       own-collision``
         gives for these meetings were never tested                staging register and for COMMIT writes that set,
                                                                   clear and set again, and checks every record,
                                                                   drive word and commit read-back against the model.
                                                                   The walk also runs at the end of ``settings``,
                                                                   after that run's own sequence and a fresh
                                                                   power-up, so the sign-off's twelve runs keep the
                                                                   three power runs. ``make own-collision`` repeats
                                                                   ``collision`` on the RTL with a probe that finds
                                                                   the meetings in the frame-start take and the write
                                                                   strobes, 6 with a staging write and 1 with each
                                                                   kind of COMMIT write. The probe found the same
                                                                   meetings, and no others, in ``settings``. Two RTL
                                                                   edits that let the write win at the same edge
                                                                   passed every other run and failed ``collision``
   F3    A mutant that takes the reset from the          none      None needed, since no output can show it. A         the mutants check (28 of 30 caught
         frame-start markers (``u_frame.first``)                   leftover marker can only copy the stage below,      in run 22, this one and F1 left)
         survives every run. A marker left from before             which no real marker has reached, so it copies the  and ``make own-reset``, which
         a reset sits ahead of every beat accepted                 reset value over the reset value, and the frame     fails on the mutant kept as its
         after it and can open a copy gate of the frame            set loads only at the edge that moves it out of     bad input
         control before the first frame start                      stage 1. A reset with the core clock running
                                                                   clears the markers in seven edges. The reset run
                                                                   checks records, drive words and register reads
                                                                   through three resets and fails when a clock gate
                                                                   enable is unknown or a copy gate opens before the
                                                                   first frame start
   Q1    With the record queue partial load is still     serious   None in the RTL. The power section of the           ``own-power`` on the final layout
         48.4% of full load, and full load rose by 0.9             specification derives the floor: the queue write,   of run 16, listed as open
         mW, so part of the gain comes from the                    the output multiplexer and the port drivers draw
         denominator. The take and output                          5.0 mW at partial load, more than A/4 less idle
         multiplexers and the 192 output pins switch
         on every beat
   Q2    The architecture changed after RTL freeze,      serious   This review. The whole sign-off, the project's      run 16 (``make signoff``)
         while the README, review table, pending list              own checks, the floorplan check and equivalence
         and integration notes still described the                 ran again on the new layout, and the documents
         record buffer and the last sign-off predates              give its figures
         the change
   Q3    The queue entries' clock gates take their       minor     The clock gating section names the exception.       sign-off ``slack`` and port budgets,
         enable from the ``tvalid`` ports, which the               The path is timed from the 3.5 ns input budget      run 16
         specification did not allow for
   Q4    Hold from ``rec_in_tdata`` into the queue       minor     None. The hold uncertainty of 50 ps is in the       sign-off ``slack`` at the fast
         entries is 0.093 ns at the fast corner in                 constraints, and sign-off judges hold at both       corner, run 16
         the flow's own timing                                     corners
   Q5    The specification's list of what a resting      minor     Corrected in the record queue section               the power breakdown of run 16
         beat clocks left out the result flags, the
         frame flags, the output pointer, and the
         multiplexers and pins that switch
   Q6    The hand-off notes' allowance for output        minor     The hand-off check compares every port slack of     ``make handoff``
         paths was measured on register-driven                     the stand-alone constraints with sign-off's on
         outputs, and ``rec_out_tdata`` now leaves                 each build
         through logic
   Q7    Worked and held: the queue bound (at most       none      Eleven entries. A beat is accepted only while at    the in-flight bound of the bench's
         eleven entries in use, none accepted above                most ten are in use, and a probe of the occupancy   port monitor in every run,
         ten), stalls on either output alone, both                 peaked at eleven. With ten entries the              ``backpressure``, which must reach
         and alternating, resets in every phase,                   ``backpressure``, ``tables``, ``core_reset`` and    eleven, and ``tables``,
         bubbles, frame flags, the fields of opened,               ``reg_reset`` runs fail. The bench's port monitor   ``core_reset``, ``reg_reset``,
         running and resting pixels, port timing                   counts accepted record beats less completed record  ``both_resets``, ``offset`` and
                                                                   output beats and fails any run in which the count   ``settings``
                                                                   exceeds eleven. ``backpressure`` also fails unless
                                                                   the count reaches eleven. A copy of the RTL whose
                                                                   input slice always shows space failed the bound in
                                                                   ``backpressure``, ``settings`` and ``core_reset``
   G1    The grouped write cannot close the failure      serious   None in the design. The change is recorded as the   run 21, ``own-power`` and
         that is its reason. Partial load is 45.9% of              fourth attempt with its measured figures, the       ``own-power-split`` on the final
         full load on the final layout against 40%,                split of the Power section shows what limits it,    layout
         because the queue entries, their clocks, the              and the own-power row keeps the new best figure
         output multiplexer and the port buffers
         already take 3.38 of the 4.83 mW of I + S that
         the limit allows
   G2    The groups, the write group register and the    serious   The Record queue section describes the groups and   this review, run 21
         invariant that the entries rest on (the open              the register, the Power section gives the split,
         group is the group of the write pointer) were             and the run record gives the measured figures of
         in no document                                            every variant
   G3    Nothing checks the group gating. A copy whose   minor     A bound checker holds the write group one-hot and   ``make own-queue-checks`` in every
         group gates are always open passes every bench            equal to the write pointer's group, the closed      bench run, and its bad input
         run, so only the power figure would show it               groups' data still and the written entry's D equal
                                                                   to the record, and fails when an assertion never
                                                                   fires
   G4    In capture mode the write pointer and the       minor     None. Both registers are on the scan chains, so a   ``own-scan``, ``core_reset`` and
         write group can hold values that are not                  pattern controls them, and the functional reset     ``both_resets``
         one-hot or disagree, so entries can capture               restores both. This is neither a test escape nor a
         zeros or the record together                              functional risk
   G5    Worked and held: the queue filling under        none      Both registers load on one gated clock from the     ``backpressure``, ``core_reset``,
         backpressure with the wrap from group 2 (three            same decode, so the invariant holds by induction    ``reg_reset``, ``both_resets``,
         entries) to group 0, resets in mid-beat, table            from reset. The review also judged that the lane    ``tables``, ``settings``,
         bubbles and frame flags at a group boundary,              root gate (0.05 mW saved at partial load, about     ``offset``, and
         ``test_mode``, and the gate enables at the                0.4 mW added at full load) and the entries that     ``own-queue-checks``
         first and last beat of a region (the change               hold their value were rightly dropped
         alters no enable)
   S1    The host reads FRAME_STATUS after its DMA       serious   None in the register, whose fields the plan fixes.  the FRAME_STATUS reads of every
         reports frame N written back. Where frame N+1             The interface specification and the integration     run, checked against the model,
         follows at once, its first beat (tuser, four              notes now have the host compare the frame field     and ``backpressure``, which reads
         resting records) is handed out and counted                with the frames it has streamed, say that the       at the edge where a tuser beat
         before the read, so the read returns frame N+1            count of frame N is lost once the next frame's      restarts the count
         and an active count of 0, and the host stops              first beat is handed out, and that a host that
         refreshing while 10 pixels of frame N are                 needs every count starts the next frame only after
         still updating                                            its read
   S2    Both fields were to read 0 in the first cycle   moderate  The row now states that both fields read 0 until    ``core_reset``, ``reg_reset`` and
         after a core reset. That cannot hold: the                 the first beat after the reset is counted, and      ``both_resets`` read FRAME_STATUS
         register side takes a request only after it               then follow the counting rule                       first after each reset and check
         sees the core released, and by then the first                                                                 it against the model
         beat of the restarted frame can be counted
   S3    The specification gave the count edge as two    minor     The count edge (the edge after the handshake), the  ``backpressure``, which places
         cycles and as one edge after the handshake,               read edge (the fifth edge, counting the first that  reads at the count and restart
         and the read edge as the fourth edge while its            samples the port's request) and the two-edge lag    edges, and ``make eco-bench-
         breakdown named the third                                 are each stated once in the interface               test``, whose unit counts one edge
                                                                   specification                                       early
   S4    The count gate opened for every handed-out      minor     The count gate opens only for a beat with tuser or  ``make eco-proof``, which pairs
         beat, so a partial-load run clocks 30 flops to            an active record. The sample gate keeps             the gates, and the power runs of
         add 0, and the power limit is already missed              ``rec_out_tvalid``, so that ``rec_out_tready``      the ECO's layout (run 27)
                                                                   reaches no clock gate enable
   T1    The hand-off constraints of ``gsp_125`` kept    serious   The copy carries the period in effect as a number   ``make g125-handoff``: the
         the switch that takes the core period from the            (``set core_period 8.0``) and stops on any other    constraint check of the four
         environment, so a chip's session, which sets              line that reads the environment. The constraint     copies, and the bad input
         no ``CORE_PERIOD_NS``, timed the speed grade              check reads each copy without ``CORE_PERIOD_NS``    ``bad/period.sdc``, which fails
         at 8.695 ns                                               and fails on such a line
   T2    A layout implemented afresh differs from        moderate  The comparison takes every line but comments and    ``make g125-handoff``, whose
         release 1.2's LEF in 4,886 lines, every one an            the pins' antenna figures, and counts the antenna   comparison passes and fails on a
         antenna figure of a pin, so a comparison of               lines that differ. The speed grade keeps its own    LEF with one pin shifted
         every line fails on any fresh layout                      figures, which the chip's antenna check needs
   T3    ``make signoff`` and CI left ``gsp_125`` out,   moderate  ``make signoff`` builds ``gsp_125`` and runs its    the release run of ``make
         and the plan gave no power for it, which                  whole sign-off, its own checks and the phase        signoff``, and ``make ci``
         misses the partial-load limit as release 1.2              check. CI runs the speed grade's bench, its flow
         does                                                      to placement with the proofs and the early
                                                                   sign-off. The plan gives its three loads and the
                                                                   open miss
   T4    Two seeded runs could never pass: the           moderate  The list takes ``settings``, ``backpressure`` and   ``make g125-phases``: 31 of 34
         collision walk of ``settings`` at seed 2 (0.5             the three reset runs to all six new phases, 34      runs pass, and the three misses
         ns) and the status edge walk of                           runs. The failing runs stay in as listed misses,    are listed in ``signoff/pending``
         ``backpressure`` at seed 4 (7.9 ns) wait for a            ``backpressure`` at seed 6 among them, which stops
         register edge more than 0.5 ns from every core            on the bench's own precondition, and the plan says
         edge. The reset runs did not reach the six                what stays uncovered
         phases that the plan claimed
   T5    The plan said that synthesis at 8.0 ns let the  minor     The class is restated from the speed grade's        ``make timing-classes`` on the
         joined ready paths clear the hold margin                  layout. The flow times a port path against the      layout of ``gsp_125`` with the
         unbuffered. The layout of ``gsp_125`` still               reference register's late arrival at launch and     sign-off's extraction (run 34)
         has hold buffers on both, because the flow                early arrival at capture, about 0.19 ns of setup
         times them with 0.19 ns of setup and 0.09 ns              and 0.09 ns of hold that sign-off does not see, so
         of hold pessimism that sign-off removes                   hold repair buffers the paths. Sign-off meets them
                                                                   with the buffers, and no setting changed
   M1    A plain incremental route of the changed nets   serious   The changed nets are routed in a session from the   the stage's layer comparisons and
         on the routed layout moves neighbouring nets              DEF in which every other net is special wiring, on  ``make meco-route-test``; sign-off
         (release 1.2's stage changed 740 nets) and                Metal2 to Metal5, and spliced back. The stage       ``frozen`` on ``gsp_125_meco``
         lifts wires to TopMetal1, where signal nets               compares TopVia1 and TopMetal1 with ``gsp_125``'s   (run 43)
         already run over the macros, so the frozen                before it writes the layout
         layers change
   M2    The host reads LAST_FRAME before FRAME_STATUS,  serious   The host reads FRAME_STATUS first and LAST_FRAME    ``backpressure``, which hands out
         and frame N + 1 starts between the reads, so              only where the frame field is one ahead. The        frame N + 1's first beat between
         FRAME_STATUS returns only the started part of             interface specification gives the order once        the two reads
         frame N + 1 and frame N's count is lost again
   M3    ``dont_touch`` on the spare clock gates stops   moderate  ``dont_touch`` on spare combinational cells and     the clock tree stage of run 42 and
         the tree builder, which rewires each sink's               ties alone. Spare flops and gates stay free, and    the binding log of run 43
         clock pin, and the reconnection of a bound                the ECO clears ``dont_touch`` only on the cells it
         gate's pins                                               binds
   M4    950 spare cells in clusters of 25 give about    moderate  A register pool beside the register file and frame  the floorplan check (pool against
         22 flops a chain, and the 150 um rule leaves 2            status, sized for one added 32-bit register with    the specification's table) and the
         to 4 clusters beside the register file, too               its read path, on top of the coverage pool          bound spares of run 43
         few for a 32-bit register
   M5    The coverage rule puts clusters into the        moderate  The queue regions are exempt from the coverage      the floorplan check's region fill,
         record queue regions, and one cluster lifts a             rule, and with the spares in they keep 75% or less  and global route of run 42 with no
         region from 74.1% to 80.0%, above the fill at                                                                 overflow
         which run 31 overflowed
   M6    Nothing checks that the ECO stays in the metal  serious   The stage compares every cell's master, status,     ``make meco-test``: an added delay
         layers: one added delay cell or one resized               place and orientation, the die, rows and pins with  cell and a resized mux2 fail;
         mux2 would still pass the TopVia1 and                     ``gsp_125``'s and stops on any change. Repair       sign-off ``frozen`` and the goals
         TopMetal1 comparison                                      binds spares alone. The sign-off's ``[frozen]``     on cells (run 43)
                                                                   table keeps base layers, placement and the clock
                                                                   tree
   M7    The register pool has no gates for the address  serious   A decode group in the register pool, 16 nand2, 16   the bound spares of run 43, whose
         compares: the change mapped onto spare masters            nor2, 4 inverters, 2 a21oi and 2 o21ai, enough for  decode comes from the register
         needs about 25 nand2, nor2 and inverters, and             two 16-bit compares                                 pool
         a cluster holds five nand2 and nor2
   M8    On ``gsp``, ``gsp_eco`` and ``gsp_125``         moderate  The host reads ID once after each core reset and    ``make host-branch`` (release 1.6)
         address 0x0009 reads 0, whose frame field                 uses LAST_FRAME only where ID is 0x47535003         on the RTL of the three functions,
         equals N when N is a multiple of 256, so the                                                                  and ``make host-branch-test``,
         release 1.4 host procedure takes a count of 0                                                                 whose run under the wrong ID's
         and stops refreshing                                                                                          expectation fails
   M9    30 asynchronous reset pins on LAST_FRAME need   moderate  LAST_FRAME takes no asynchronous reset. Its gate    ``core_reset`` and
         the core reset tree, whose leaf nets are                  opens during a core reset, when the counts are 0,   ``both_resets``, and ``make meco-
         mostly at the kit's fanout limit of 8, and use            so it clears at the core edges of the reset, and    bench-test``, whose copy without
         up four of the register pool's buffers                    only the gate's enable reads the reset              the reset term fails
   M10   The specification left every spare output       minor     A spare flop's Q drives only its chain's next scan  the floorplan check's tie and
         open, but a stitched spare flop drives the                input or scan output. The flops behind a bound      chain items, and the bound spares
         next stage's scan input, and two flops behind             gate count as used                                  of run 43
         the fourth bound gate leave the pool
   M11   With GATE tied low, the timer takes the spare   serious   Both GATE and SCE of each spare gate are on         the sign-off's ``constrained``
         flops as unclocked in both modes, and the                 ``scan_en``, which the functional constraints       check, failing in run 38 and
         sign-off's constraint check finds the 59 scan             leave free. The gates stay closed in functional     passing in run 42, and the power
         inputs that they drive unconstrained                      use and are timed in both modes. A GATE tied high   runs of run 42
                                                                   raised partial load by 1.9 points
   C1    At 3.84 um, the next pitch on the tracks, a     serious   Each lane's 96 pins stand as one group under its    the floorplan check's pins and
         centred south row carries lane 0's byte 5                 own slice, lanes 1 and 2 moved outward until one    queue rules and its bad input with
         region 6.18 um into slice 1, and lane 3's byte            pitch parts them from the central group. The order  a lane 0 pin in slice 1, and sign-
         0 into slice 2                                            along the edge is unchanged                         off ``frozen`` (ports, pin order)
                                                                                                                       against ``gsp_eco`` (run 48)
   C2    At 3.84 um a region 4 um in from its pins is    serious   In ``gsp_compact`` alone each region stands 2.5 um  the floorplan check's queue and
         49.80 um wide and holds two flops a row, so it            in from its pins, 52.80 um and three flops wide,    coverage rules on the placed DEF,
         could not be legalized at the area rule's fill            and is sized in whole cells a row. The entry gates  and the first global routes of
                                                                   are spread two to a byte. Clusters stand a row off  runs 45 and 46
                                                                   the regions' tops
   C3    The compact cannot start at 54% utilization:    serious   The compact's starting utilization is its own       the floorplan check on every
         its cells would need about 2.28 mm2 of core,              requirement, 63% to 67% in the specification's      configuration, and its bad input
         more than release 1.2 has, so the 51% to 55%              table. The window of ``gsp``, ``gsp_eco`` and       with a compact floorplan outside
         window fails                                              ``gsp_125`` stays 51% to 55%                        its window
   C4    Rounding a core of the planned area up to       moderate  The outline is derived downward from the goal: 897  the sign-off's goal on
         whole sites and rows gives a die of 1748.16 x             sites a slice and 286 rows, a die of 1742.40 x      die_area_um2 (run 48), and the
         1103.76 um, 1,929,549 um2, over the goal                  1103.76 um, 1,923,191 um2                           floorplan check's outline rule
                                                                                                                       against the table
   C5    With 38-row regions a cluster right above a     serious   Regions of 36 rows at 85% of the places, clusters   runs 45 and 47, and the floorplan
         region reaches a gap's foot only within 27.7              a row off the regions, and places for a cluster     check's coverage rule on the
         um in x, two neighbours 55.6 um apart leave a             every 4.80 um along x                               placed DEF (the furthest cell
         hole, and no cluster fits at the foot, so no                                                                  149.4 um from a cluster)
         cover exists: the spare step stopped with four
         bins of sites uncovered
   C6    The integration notes give only release 1.2's   moderate  A section of the integration notes gives the        ``make compact-handoff``, whose
         slot: a chip laid out from them would reserve             compact's outline, pin places, pitches, straps and  pin file must keep release 1.2's
         a 1896.00 x 1194.48 um slot and wire the DMA              feed points from its final DEF, its timing views    order and fails on a copy with two
         bus at 4.32 um, where the compact's south pins            and its power                                       pins exchanged, and the sign-off's
         stand at 3.84 um in five groups                                                                               ``frozen`` check (run 48); from
                                                                                                                       release 1.6 the figures are
                                                                                                                       generated from the final DEF and
                                                                                                                       compared by ``make handoff``
   C7    Partial load of the compact is 46.4% of full    moderate  The specification's section and the README give     ``make compact-own``, failing on
         load (13.42 of 28.90 mW) against 40%, and                 the three loads, and the pending row of the         partial load alone (run 47)
         neither the specification's section nor the               partial-load miss takes the compact's figure
         pending list gave its figure
   C8    The section called its outline the largest      minor     The section states the rule used, the outline       the floorplan check's outline rule
         near 1.6 to 1 under the goal, but 904 sites               nearest 1.6 to 1 under the goal, and the corrected  against the table, and the sign-
         and 284 rows give 1,924,752 um2 at 1.617, and             figure                                              off's goal on die_area_um2 (run
         one more row gives 1,929,778 um2, not                                                                         48)
         1,929,779
   C9    Statements that the layout or the text's own    minor     The text is corrected, the utilization report       the placed pool of run 47 and
         sums contradict: clusters could not stand                 takes the planned figure from the settings, and     ``make compact-own``
         beside the regions' ends, the register pool               the section explains the floorplan log's line
         has 156 cells and 3,461.88 um2 and not 157 and
         3,469.13, the utilization report named 54% for
         the compact, and the floorplan log asks for a
         core over the goal
   B1    The test time counted request to acknowledge    moderate  The interface specification gives the whole         ``make memory-test``, whose march
         alone: with a host that answers at the next               four-phase period of a table access beside request  reports its simulated time beside
         register edge, reg_ack falls two edges after              to acknowledge, and the integration notes derive    the derived figure
         the request drops and the next request waits              the test time from it
         for it, so an access takes about nine cycles,
         0.36 us, and the march about 18.4 ms, not 15
         ms
   B2    A fault forced on a macro pin is not one bit    moderate  Faults are forced inside one macro's simulation     the bad inputs of ``make
         on the netlist: bits 63:32 of a model macro's             model, on its read data register, address           memory-test`` on the RTL and of
         mask are the half select, the host address bit            selection and bit-mask selection, the same way on   ``make memory-test-netlist`` on
         0 shared by all lanes, so forcing mask pin 40             the RTL and the netlist, and the check requires     the compact's final netlist
         of lane 2 moves every half-0 access and the               that exactly the injected lane, table, word and
         march fails first in lane 0                               bit fail
   B3    With the input idle but the drive slice full    moderate  The test starts with the input idle and both        the stall case of ``make
         behind a held ``drv_ready``, the pipeline does            outputs empty, after a core reset, which keeps the  memory-test``, whose first access
         not advance, no bubble is taken and the first             tables, or once the outputs have drained            waits behind the stall and
         table access waits for ever                                                                                   completes after it

   ====  ==============================================  ========  ==================================================  ==================================
