Release notes
=============

TINIAN-GSP, the ghost-state predictor of an e-paper display controller, is one
flat hard macro in IHP SG13G2 with four lanes and eight SRAM macros. It is
delivered in five configurations, each added by a release and kept by every
release after it. Release 1.7 lays out ``gsp``, ``gsp_125`` and
``gsp_compact`` afresh and makes the two ECOs again on them, since every
configuration takes the register port's reset mend:

.. table::

   ================  =========  ==============  ==================  ==========
   configuration     release    core clock      die (um)            ID
   ================  =========  ==============  ==================  ==========
   ``gsp``           1.0, 1.1   115 MHz         1896.00 x 1194.48   0x47535001
   ``gsp_eco``       1.2        115 MHz         1896.00 x 1194.48   0x47535002
   ``gsp_125``       1.3, 1.4   125 MHz         1896.00 x 1194.48   0x47535002
   ``gsp_125_meco``  1.4        125 MHz         1896.00 x 1194.48   0x47535003
   ``gsp_compact``   1.5        115 MHz         1742.40 x 1103.76   0x47535003
   ================  =========  ==============  ==================  ==========

A release is rebuilt from its own commit in a clean clone with an empty build
folder::

   git checkout COMMIT && make signoff

``make signoff`` rebuilds every result of the release and runs the whole
sign-off and the project's own checks. In every release it ended with an
error, because the project's own power check fails, while the sign-off command,
which judges only its own checks, gave SIGNOFF PASS.

An item that a later release closed names that release, and every item that no
run has closed is listed again under release 1.7, the newest.

Release 1.7
-----------

Release 1.7 is commit 06e556f, rebuilt with ``git checkout 06e556f && make
signoff``. Its release run, run 53, is ``make signoff`` on a clean clone of
that commit, which took 2 hours 4 minutes and gave SIGNOFF PASS for all five
configurations, each with ``record`` passing against the figures of run 52,
and the own checks failing only on the rows of ``signoff/pending``. ``signoff run --release`` of ``gsp_compact`` on the same layout gave SIGNOFF
PASS in 7 minutes 46 seconds, and ``make ci`` on a clean clone took 14 minutes
46 seconds, beside run 53.

The commits after it change documents, records and the pending list's text
alone: the integration notes' figures of the new layouts and the
specification's sentences on the register port were written while run 53 ran,
and ``make ci`` passed again on the newest commit.

Release 1.7 mends the register port. A core reset that began after the core
had acknowledged an access, but before ``reg_ack`` rose, left the register
side's synchronized acknowledge behind it. ``reg_ack`` then rose during the
reset with the read data from before it, and a write acknowledged this way was
lost, since the reset cleared the register and the host had lowered its
request. The mend, ``eco/register_reset_rtl.patch``, clears the register
side's acknowledge and core-state synchronizers at once with the core reset
and completes an access only with the core out of reset, so the request stays
up and the core carries the access out after the reset. The frozen RTL and the
earlier patches stay as they are. make writes a copy of the RTL of release 1.1
with the mend for ``gsp``, and the frame status and LAST_FRAME copies apply it
first. The sign-off files of all five configurations list the core reset's
release into the two register-side synchronizers as a reset crossing, 92
crossings in all.

The reset run of the own checks has a new test, which cuts a WEIGHT read, a
STEP write and, where ID is 0x47535003, a LAST_FRAME read with a 160 ns core
reset 1, 2 and 3 core cycles after the edge that samples the register, at 5
phases between the clocks, at 115 MHz and at 8.0 ns. It fails on the earlier
RTL (18 of 30 accesses acknowledged during the reset at 115 MHz, 30 of 30 at
8.0 ns) and passes on the mended RTL of the three functions. ``make
own-register-reset`` runs it on each final netlist, and the reset run's bad
inputs add the configuration's RTL with the mend taken out. Accesses that no
reset touches keep their timing.

With the mend every configuration was laid out again (run 52). ``gsp`` and
``gsp_compact`` are laid out afresh with their earlier settings, and
``gsp_eco`` and ``gsp_125_meco`` are their ECOs made again on the new
``gsp`` and ``gsp_125``. The new ``gsp_125`` changes two settings:

- The via stacks from the rails to the straps have four cuts across the strap
  in place of ten. Global routing had left two edges a track over their
  capacity at the top of two queue regions, under strap pairs whose stacks
  block every Metal2 and Metal4 track beneath them, and lower derates or
  another queue fill did not clear them.
- No signal is routed on TopMetal1. With TopMetal1 over the macros alone, the
  detailed router had hopped onto it over a macro on the input net of the read
  data register's bit 16, which the LAST_FRAME change reroutes below
  TopMetal1, so the metal-only ECO could not keep TopMetal1 as it was.

The router's antenna repair then put a diode on the speed grade's
``core_clk`` root net, and the own checks' clock walks pass over the kit's
antenna diode as a load. The interface and the specification are corrected in
six places: the edge from which a register access is counted, the register and
table access times, the latency beside a table access's bubble, the line of a
frame start after a line end, the first beat after a core reset and a table
access dropped before its bubble.

Closed:

- the register port's acknowledge during a core reset, in all five
  configurations, with the reset run's test on the RTL and on every final
  netlist and its bad input on the unmended RTL
- the six places where the interface and the specification were wrong or
  silent about the block

Open, listed in ``signoff/pending``, with the figures of run 53:

- partial-load power, 45.8% of full load against 40% on ``gsp`` (12.79 of
  27.91 mW) and ``gsp_eco`` (12.88 of 28.14 mW), 46.1% on ``gsp_125`` (13.79
  of 29.88 mW at 8.0 ns) and ``gsp_125_meco`` (13.81 of 29.94 mW) and 46.6%
  on ``gsp_compact`` (13.62 of 29.23 mW). Four attempts have missed it: the
  gated record buffer of the plan, the five RTL changes of run 10, the record
  queue of runs 16 and 17, and the write groups of run 21. By the power split
  of the specification's section Power, one write of a record into its entry,
  the entry's clock, the output multiplexer and the port buffers draw 3.38 mW
  of idle and streaming power, so the limit leaves 1.45 mW for the always-on
  clock tree, the write fan-out, the pointers and every other part, which draw
  4.10 mW.
- three of the 34 seeded bench runs of ``gsp_125`` at 8.0 ns (``make
  g125-phases``), which fail as in release 1.6: ``settings`` at seed 2 and
  ``backpressure`` at seed 4 wait for a register edge more than 0.5 ns from
  every core edge, which never comes at their phases, and ``backpressure`` at
  seed 6 stops on the bench's own precondition for its FRAME_STATUS write
  check. The bench of release 1.2 is locked with the speed grade's function,
  and the 34 runs of the LAST_FRAME bench pass (``make meco-phases``).
- the queue checks of ``gsp_125`` at 8.0 ns, which count no violation in twelve
  runs, but ``backpressure`` at seed 1 stops on the same precondition of the
  locked bench. They pass on ``gsp_125_meco``.

Also open, not in the pending list:

- The speed grade's LEF equals that of ``gsp_eco`` in every line but comments
  and the pins' antenna figures, which follow each layout's own wiring, and the
  chip's antenna check needs the speed grade's own (review case T2).

Not checked, or checked only in part, with the release that first listed each:

- The power figures are taken at the typical corner and rest on the bench's
  own activity. They are estimates until the chip's real traffic is known, and
  they move by a few tenths of a mW between placements of the same logic (1.0,
  1.1).
- The static drop is fed at ideal points on TopMetal1 under the assumed chip
  grid, so the TopVia2 arrays and the chip grid's own resistance are not
  counted (1.0).
- The DRC deck ran without the density rules, and the SRAMs are checked only
  at their edges (1.0).
- The race of a reset close to a table-write edge (review cases R8 and D2)
  cannot show in simulation, because the SRAM model has no timing checks. The
  wrapper's structure is its check (1.0).
- The same-edge meetings of a frame start and a register write are aimed at
  from the ports. The RTL probe that confirms them (``make own-collision``)
  reads internal signals, and the queue checks read the queue's internal nets.
  The probe, the queue checks and the reset run go on the RTL at 8.695 ns, and
  for the speed grade at 8.0 ns with the register clock 4.8 ns after a core
  edge (seed 1) alone. No meeting is placed with the register edge within
  0.5 ns of a core edge at either period (1.0, 1.1, 1.3, 1.4).
- The bench places FRAME_STATUS and LAST_FRAME reads at the edges that count a
  beat and restart the count in the ``backpressure`` run alone. The proofs
  cover the counter unit alone, not its wiring to the record bits or the read
  multiplexer, which the bench covers (1.2, 1.4).
- Within five register clock periods (200 ns) of a reset edge, a
  FRAME_STATUS or LAST_FRAME read is matched against any value from its request
  to its acknowledge, so the reset runs check the value after a reset less
  tightly. The list of release 1.3 left this out, but the benches of both
  patches still match such reads this way (1.2).
- The metal-only ECO's change is written against the layout's nets and mapped
  onto spare masters. Its registers are checked against the cones of the
  patched synthesis, and equivalence with the patched synthesis is the
  sign-off's proof of its function. A spare whose pin the base's wiring shuts
  in is passed over after the router stops on it (1.4).
- The flow times port paths against the reference register with about 0.19 ns
  of setup and 0.09 ns of hold pessimism that sign-off removes (review case
  T5), so its own slack on the joined ready paths is the lower of the two
  (1.3).
- Flat timing across a hierarchy does not apply, since the block is one level
  (1.0).
- Both SPEF views come from the PDK's single extraction model, so the corners
  differ only in their Liberty, and the timing views leave out the bounds
  between the two clocks, which the integration notes tell the chip to apply
  (1.0).
- The hand-off constraint check allows 2 ps between the slacks of the router's
  session and those of the plain timer, which differ by 1.0 ps on the
  compact's reset ports in the shift mode at the fast corner. A copy looser
  than sign-off by less than 2 ps would pass (1.5).
- The four-state run finds LAST_FRAME's flops by their RTL net names. A
  netlist that renames them fails it, as its bad input shows, rather than
  being watched by another route (1.5).
- The memory test runs on the macros' simulation model, which has no timing
  checks, and its faults are forced inside that model on the read data,
  address selection and bit-mask selection alone, held from the start of the
  run. Transition and coupling faults are not injected (1.6).
- The memory test's bad inputs on the read data and mask and on address bit 3
  march 32 words, and its CI march 64, so they reach the low five and six bits
  of the register port's word address. The top address bit's bad input marches
  the whole waveform table, and address bits 4 to 7 are reached by the whole
  march alone, with no fault injected on them (1.6).
- The memory test's checkerboard alternates over the macros' logical map,
  since the cells' physical order is not known to the block. One phase
  between the clocks was run, through which the access period drifts over
  every phase, and its stall case holds ``drv_ready`` alone with six beats in
  flight (1.6).
- The reset run's register test places each core reset 1 ns after one of the
  1st to 3rd core edges after the edge that samples the register. Resets
  later in the access, where the register side has already seen the
  acknowledge but ``reg_ack`` has not risen, were run only in a probe outside
  the project (1 to 12 core cycles, 8 phases, no access acknowledged during a
  reset). Table accesses, COMMIT, back-to-back requests, a register-port reset
  at the same time and a reset with the core clock stopped are not cut by the
  test (1.7).
- On a netlist the test takes the edges at which the port takes a request and
  the core samples it from the counts that it checks on the RTL. The
  simulations run without timing, so the release of the core reset at the
  register side's synchronizers, which no timing check covers and the
  sign-off's crossing check does not judge, is shown safe only by its
  argument: both synchronizers' inputs are 0 while it is released (1.7).
- A core reset that begins within the register side's clock-to-output and
  reset-to-output times of the ``reg_clk`` edge at which ``reg_ack`` rises can
  let ``reg_ack`` rise at the edge at which the reset begins. The access was
  then acknowledged by the core before the reset (1.7).
- The compact keeps TopMetal1 over the macros in global routing alone: its
  detailed route holds 14,023 um of signal wire on TopMetal1 on 119 nets, over
  the macros and beside them. A metal-only change on the compact must first
  find its nets free of TopMetal1 wire, as run 52 showed on the speed grade
  (1.7).
- The register access times, the ten-cycle latency beside a bubble, the first
  beat after a core reset and the withdrawn bubble that the interface and the
  specification now give come from simulations outside the project's targets,
  at 8.695 ns, and the register access times were not measured at 125 MHz
  (1.7).

Targets added:

.. table::

   ============================  =============================================
   target                        what it does
   ============================  =============================================
   ``make gsp-src``              the copy of the RTL of release 1.1 with the
                                 reset mend, which ``gsp`` builds from
   ``make own-register-reset``   the reset run's register test on the stage's
                                 netlist, part of ``make own`` of every
                                 configuration
   ============================  =============================================

Release 1.6
-----------

Release 1.6 is commit abd2dfb, rebuilt with ``git checkout abd2dfb && make
signoff``. Its release run, run 51, is ``make signoff`` on a clean clone of
that commit, which took 2 hours 22 minutes and gave SIGNOFF PASS for all five
configurations, with the own checks failing only on the rows of
``signoff/pending``. The release changes no RTL, patch, constraint, layout
script or setting, and the five final DEFs of run 51 equal release 1.5's by
checksum. ``signoff run --release`` of ``gsp_compact`` on that build gave
SIGNOFF PASS, and ``make ci`` on a clean clone took 15 minutes 58 seconds.

Release 1.6 adds a memory test of the eight SRAM tables through the register
port. Each table is marched with March C- (``any(w0)``, ``up(r0,w1)``,
``up(r1,w0)``, ``down(r0,w1)``, ``down(r1,w0)``, ``any(r0)``) over the 512
words of the waveform table and the 512 halves of the model table, with a solid
and a checkerboard background. A write reaches all four lanes at once, and
every read element reads each lane. The test runs on the RTL of the three
functions (release 1.1, the frame status patch and the LAST_FRAME copy) and on
the final netlist of ``gsp_compact``. Its bad inputs are faults forced inside
one macro's simulation model, on nets that nothing outside the macro loads: a
read data bit stuck at 0 and at 1, a low and the top address bit of one lane's
waveform macro and a bit-mask bit of one lane's model macro. Each must fail naming exactly the
injected lane, table, word and bit. The stall case starts the test while the
drive slice stands full behind a held ``drv_ready``, and its first access must
wait until the outputs drain. The procedure, its time and its coverage are
given in the integration notes' section Test.

The memory test runs are recorded in run 50:

- Every table access took 9 register clock cycles from one request to the
  next, with the acknowledge after 7, waveform words and model halves alike,
  and the first access after an idle port 8 (review case B1).
- The whole march took 18.432 ms of simulated time on the RTL of each function
  and on the compact's final netlist, equal to the figure derived from the
  access period, in 12 to 17 s of wall time a run on the RTL and 29 s on the
  netlist, which therefore needed no shortened march.
- In the stall case the first access was held for the 200 cycles of the stall
  and completed 6 cycles after it, and its bad input, a stall released after
  20 cycles, failed.
- The four bad inputs of run 50 failed on the RTL and on the netlist alike,
  each naming its injected lane, table, first word and bit alone: lane 1's
  waveform read bit 13 stuck at 0 at word 0, lane 3's model read bit 37 stuck
  at 1 at word 1 bit 5, lane 2's waveform address bit 3 stuck at 0 at word 8
  on all 32 bits, and lane 2's model mask bit 40 stuck at 1 at word 1 bit 8.
- ``make memory-test-ci`` took 4 s, and the checker failed on its own bad
  input, a case file that names the wrong lane.
- After run 50 a fifth bad input holds the top address bit of lane 0's
  waveform macro at 1 over the whole table, which the 32-word runs could not
  reach. It failed first at word 256 on all 32 bits in ``up(r0,w1)``, with
  2,048 mismatches as the checker's model gives them, in 13 s on the RTL.

The slot figures of the integration notes (die and core, every pin's edge,
layer and position, each edge's pitch and the power feed points) are written
from the five final DEFs by ``scripts/slot_figures.py`` into files that the
notes include, in place of the figures that were entered by hand. ``make
handoff`` writes them again and fails where a committed file differs from a
final DEF, and it is seen to fail on a DEF with one pin moved. In run 50 every
figure that had been typed by hand equalled the generated one.

Review case M8 is simulated. A short run on the RTL with the frame status patch
reads ID 0x47535002 and address 0x0009 as 0, and a run on the LAST_FRAME copy
reads ID 0x47535003 and LAST_FRAME, so that the host procedure of the
integration notes is seen to take its branch from the ID. A run of the
LAST_FRAME copy against the other copy's expectation must fail. In run 50 the
LAST_FRAME copy read LAST_FRAME as 0x0200000a, frame 2 with its 10 active
records, where FRAME_STATUS had moved one frame ahead, and the bad input failed
on the ID.

The README is cut to the design, its results and its status, and these notes
take over its lists.

Closed:

- the memory test of the eight tables (``make memory-test``, ``make
  memory-test-netlist``, ``make memory-test-ci``), with its plan reviewed
  before design work (cases B1 to B3)
- the compact's integration figures, read from its final DEF by hand in
  release 1.5, now generated for every configuration and checked by ``make
  handoff``
- review case M8, not simulated in releases 1.4 and 1.5 (``make host-branch``,
  with its bad input in ``make host-branch-test``)
- the bad inputs of the own checks on the layout of ``gsp`` (``make
  own-test``), recorded on the layouts of runs 17 and 21 alone since release
  1.0, which ``make signoff`` now runs beside ``make own``; on the layout of
  release 1.5 every one of them failed as it must, in 40 s

Open, listed in ``signoff/pending``, with the figures of run 51, equal to release 1.5's:

- partial-load power, 45.9% of full load against 40% on ``gsp`` (12.32 of
  26.82 mW) and ``gsp_eco`` (12.42 of 27.04 mW), 46.5% on ``gsp_125`` (14.01
  of 30.15 mW at 8.0 ns), 46.4% on ``gsp_125_meco`` (14.03 of 30.21 mW) and
  46.4% on ``gsp_compact`` (13.42 of 28.90 mW). Four attempts have missed it:
  the gated record buffer of the plan, the five RTL changes of run 10, the
  record queue of runs 16 and 17, and the write groups of run 21. By the power
  split of the specification's section Power, one write of a record into its
  entry, the entry's clock, the output multiplexer and the port buffers draw
  3.38 mW of idle and streaming power, so the limit leaves 1.45 mW for the
  always-on clock tree, the write fan-out, the pointers and every other part,
  which draw 4.10 mW.
- three of the 34 seeded bench runs of ``gsp_125`` at 8.0 ns (``make
  g125-phases``). ``settings`` at seed 2 and ``backpressure`` at seed 4 wait,
  before they place an access at a chosen core edge, for a register edge more
  than 0.5 ns from every core edge, which never comes at their phases (0.5 and
  7.9 ns). ``backpressure`` at seed 6 stops on the bench's own precondition for
  its FRAME_STATUS write check. The bench of release 1.2 is locked with the
  speed grade's function. The LAST_FRAME bench of ``gsp_125_meco`` corrects the
  wait and the precondition, and its 34 runs pass (``make meco-phases``).
- the queue checks of ``gsp_125`` at 8.0 ns, which count no violation in twelve
  runs, but ``backpressure`` at seed 1 stops on the same precondition of the
  locked bench. They pass on ``gsp_125_meco``.

Also open, not in the pending list:

- The speed grade's LEF equals release 1.2's in every line but comments and the
  pins' antenna figures (4,806 lines in release 1.4), not apart from its
  comment line alone. Antenna figures follow each layout's own wiring, and the
  chip's antenna check needs the speed grade's own (review case T2).

Not checked, or checked only in part, with the release that first listed each:

- The power figures are taken at the typical corner and rest on the bench's
  own activity. They are estimates until the chip's real traffic is known, and
  they move by a few tenths of a mW between placements of the same logic (1.0,
  1.1).
- The static drop is fed at ideal points on TopMetal1 under the assumed chip
  grid, so the TopVia2 arrays and the chip grid's own resistance are not
  counted (1.0).
- The DRC deck ran without the density rules, and the SRAMs are checked only
  at their edges (1.0).
- The race of a reset close to a table-write edge (review cases R8 and D2)
  cannot show in simulation, because the SRAM model has no timing checks. The
  wrapper's structure is its check (1.0).
- The same-edge meetings of a frame start and a register write are aimed at
  from the ports. The RTL probe that confirms them (``make own-collision``)
  reads internal signals, and the queue checks read the queue's internal nets.
  The probe, the queue checks and the reset run go on the RTL at 8.695 ns, and
  for the speed grade at 8.0 ns with the register clock 4.8 ns after a core
  edge (seed 1) alone. No meeting is placed with the register edge within
  0.5 ns of a core edge at either period (1.0, 1.1, 1.3, 1.4).
- The bench places FRAME_STATUS and LAST_FRAME reads at the edges that count a
  beat and restart the count in the ``backpressure`` run alone. The proofs
  cover the counter unit alone, not its wiring to the record bits or the read
  multiplexer, which the bench covers (1.2, 1.4).
- Within five register clock periods (200 ns) of a reset edge, a
  FRAME_STATUS or LAST_FRAME read is matched against any value from its request
  to its acknowledge, so the reset runs check the value after a reset less
  tightly. The list of release 1.3 left this out, but the benches of both
  patches still match such reads this way (1.2).
- The metal-only ECO's change is written against the layout's nets and mapped
  onto spare masters. Its registers are checked against the cones of the
  patched synthesis, and equivalence with the patched synthesis is the
  sign-off's proof of its function. A spare whose pin the base's wiring shuts
  in is passed over after the router stops on it (1.4).
- The flow times port paths against the reference register with about 0.19 ns
  of setup and 0.09 ns of hold pessimism that sign-off removes (review case
  T5), so its own slack on the joined ready paths is the lower of the two
  (1.3).
- Flat timing across a hierarchy does not apply, since the block is one level
  (1.0).
- Both SPEF views come from the PDK's single extraction model, so the corners
  differ only in their Liberty, and the timing views leave out the bounds
  between the two clocks, which the integration notes tell the chip to apply
  (1.0).
- The hand-off constraint check allows 2 ps between the slacks of the router's
  session and those of the plain timer, which differ by 1.0 ps on the
  compact's reset ports in the shift mode at the fast corner. A copy looser
  than sign-off by less than 2 ps would pass (1.5).
- The four-state run finds LAST_FRAME's flops by their RTL net names. A
  netlist that renames them fails it, as its bad input shows, rather than
  being watched by another route (1.5).
- The memory test runs on the macros' simulation model, which has no timing
  checks, and its faults are forced inside that model on the read data,
  address selection and bit-mask selection alone, held from the start of the
  run. Transition and coupling faults are not injected (1.6).
- The memory test's bad inputs on the read data and mask and on address bit 3
  march 32 words, and its CI march 64, so they reach the low five and six bits
  of the register port's word address. The top address bit's bad input marches
  the whole waveform table, and address bits 4 to 7 are reached by the whole
  march alone, with no fault injected on them (1.6).
- The memory test's checkerboard alternates over the macros' logical map,
  since the cells' physical order is not known to the block. One phase
  between the clocks was run, through which the access period drifts over
  every phase, and its stall case holds ``drv_ready`` alone with six beats in
  flight (1.6).

Targets added:

.. table::

   ============================  =============================================
   target                        what it does
   ============================  =============================================
   ``make memory-test``          the whole march on the RTL of the three
                                 functions, with the stall case and the
                                 bad inputs, and a summary of each run's
                                 verdict and simulated time
   ``make memory-test-netlist``  the march on the compact's final netlist,
                                 with the bad inputs
   ``make memory-test-ci``       a shortened march on the RTL, the stall
                                 case, the bad inputs and the check of their
                                 verdicts
   ``make memory-test-test``     the checker on a case file that names the
                                 wrong lane and the stall case with the stall
                                 released early, each of which must fail
   ``make host-branch``          the host procedure on the RTL of release 1.1,
                                 the frame status patch and the LAST_FRAME
                                 copy (review case M8)
   ``make host-branch-test``     the LAST_FRAME copy run against the other
                                 copy's expectation, which must fail
   ``make slot-figures``         the integration notes' slot figures written
                                 again from the five final DEFs
   ``make slot-figures-check``   the committed slot figures compared with the
                                 final DEFs, part of ``make handoff``
   ``make slot-figures-test``    the comparison on a DEF with one pin moved,
                                 which must fail, part of ``make handoff``
   ============================  =============================================

Release 1.5
-----------

Release 1.5 is commit 8bb2596, rebuilt with ``git checkout 8bb2596 && make
signoff``. Its release run, run 49, rebuilt every result in 139 minutes 42
seconds and gave SIGNOFF PASS for all five configurations, each with
``record`` passing, and ``signoff run --release`` of ``gsp_compact`` on that
build gave SIGNOFF PASS (*Run 49: release-1.5*). The final DEFs of the four
earlier configurations equal release 1.4's by sha256. A start on a28f4d4
stopped in make, because the top's ``make handoff`` reached the compact's views
before its layout had a rule. ``make ci`` took 15 minutes 20 seconds. Commits
after 8bb2596 add only records and documents.

Release 1.5 adds ``gsp_compact``: release 1.4's function (LAST_FRAME and the ID
0x47535003) at 115 MHz, synthesized afresh at 8.695 ns and laid out in a die of
1742.40 x 1103.76 um, 1,923,191 um2 against the goal of 1,925,000 um2, with its
own spare pool of 1,287 cells. Its ports, their edges and their order along
each edge are release 1.2's. Each lane's south pins stand as one group inside
its slice at 3.84 um, and the west row at 2.52 um. Its whole sign-off gave
SIGNOFF PASS in run 48, and the project's own checks on its layout pass but for
partial-load power (*Runs 45 to 48: compact-outline*). The sign-off's own clock
spread is 0.298 ns, and the compact's wire length, overflow and three loads
against release 1.2's are in that record.

Closed:

- the compact outline, reviewed as cases C1 to C9
- the compact's LAST_FRAME bench at 8.695 ns, with its two bad inputs failing,
  and the reset, collision and queue checks and the proof on its patched copy
  (``make compact-rtl``)
- the compact's flow, whose outline, slices, channels, pins, queue regions and
  utilization window the floorplan check reads from the specification's table
  Compact floorplan, with its seven compact cases and five bad copies of the
  table failing (``make compact-floorplan-test``)
- the four-state run, which now watches LAST_FRAME's 30 flops where the ID is
  0x47535003 and fails on a netlist whose LAST_FRAME gate never opens. This
  closes the item of release 1.4.
- the whole sign-off and the own checks of all five configurations, and the
  hand-off views of all five, with the compact's pin file in release 1.2's order

Open: partial-load power, 46.4% on ``gsp_compact`` (13.42 of 28.90 mW) and as
in release 1.4 on the others, the seeded runs and the queue checks of
``gsp_125``, and the speed grade's LEF (review case T2).

Not checked, added by this release:

- the hand-off constraint check's allowance of 2 ps between the router's
  session and the plain timer
- the four-state run finding LAST_FRAME's flops by their RTL net names
- the compact's integration figures (slot, pin places, feed points), read from
  its final DEF into the integration notes by hand, with the hand-off checking
  the pin order and not the notes. Closed in release 1.6.

Targets added:

.. table::

   ===============================  ==========================================
   target                           what it does
   ===============================  ==========================================
   ``make compact-flow``            the compact from the patched copy's
                                    synthesis at 8.695 ns to GDS, with its
                                    floorplan check, spare check and
                                    equivalence proof, under
                                    build/gsp_compact/final
   ``make compact-pictures``        the compact's pictures with its spares
                                    highlighted
   ``make compact-handoff``         the compact's hand-off views, each
                                    checked, with its pin file in release
                                    1.2's order
   ``make compact-own``             the project's own checks on the compact's
                                    layout
   ``make compact-rtl``             the LAST_FRAME bench's twelve runs, the
                                    reset, collision and queue checks, the
                                    proof and the four-state run on the
                                    synthesized netlist, at 8.695 ns, each
                                    with its bad inputs
   ``make compact-floorplan-test``  the floorplan check's compact cases and
                                    bad copies of its table, which must fail
   ===============================  ==========================================

Release 1.4
-----------

Release 1.4 is commit b27fdf8, rebuilt with ``git checkout b27fdf8 && make
signoff``. Its release run, run 44, rebuilt every result in 91 minutes 18
seconds and gave SIGNOFF PASS for all four configurations, and ``signoff run
--release`` of ``gsp_125`` and ``gsp_125_meco`` on that build gave SIGNOFF PASS
(*Run 44: release-1.4*). The final DEFs of ``gsp`` and ``gsp_eco`` equal
release 1.3's by sha256. Starts on 1cc87ba and be448fb stopped in make, the
first on a missing rule for the ECO's synthesized netlist and the second on a
rule that called the ECO's sub-make again without end. The README at b27fdf8
still names be448fb as the release, which ff51391 corrects. ``make ci`` took 6
minutes 48 seconds.

Release 1.4 gives ``gsp_125`` a pool of 1,287 spare cells, 39 clusters over
the standard-cell area and a register pool beside the register file, with the
spare flops in the scan chains behind spare clock gates held by ``scan_en``.
It adds ``gsp_125_meco``: LAST_FRAME (0x0009) and the ID 0x47535003, the RTL
and test changes as patches in ``eco/``, bound to 94 of those spares and routed
on Metal2 to Metal5 with every other net held, so that its base layers, TopVia1
and TopMetal1 are those of ``gsp_125`` (*Runs 37 to 43: spare-pool*). The
whole sign-offs of ``gsp_125`` (run 42) and ``gsp_125_meco`` (run 43) gave
SIGNOFF PASS with ``--record``. ``gsp_125_meco`` adds, removes, moves and
resizes no cell, and reroutes 241 nets against an estimate of 211 and a bound
of 422. The sign-off's own clock spread is 0.324 ns for both configurations.

Closed:

- the spare pool and the metal-only ECO, reviewed as cases M1 to M11
- the bench of ``gsp_125_meco``, which also reads LAST_FRAME and ID in every
  run, with the cases S1 and M2, and reads at the load edge and after each
  reset, at 8.0 and 8.695 ns, with its bad inputs (an early load, the gate
  without its reset term) failing (``make meco-bench``, ``make
  meco-bench-test``). Its 34 seeded runs pass (``make meco-phases``).
- the proof of the counter with LAST_FRAME (``make meco-proof``), failing on an
  early load and a renamed register (``make meco-proof-test``)
- the reset run and the same-edge probe at 8.0 ns on both grades, and the queue
  checks at 8.0 ns on ``gsp_125_meco``, with their bad inputs (``make
  g125-rtl-test``, ``make meco-rtl-test``). This closes in part the item of
  release 1.3 that they ran at 8.695 ns alone.
- the spare pool, which the floorplan check holds to the specification's table
  and rules (``make g125-floorplan-test``: an untied input, a dropped spare),
  and the metal-only ECO stage, which stops on any change of cells, TopVia1 or
  TopMetal1 (an added delay cell and a resized mux2 in ``make meco-test``, and
  the layer, splice and route checks in ``make meco-route-test``)
- the whole sign-off and the own checks of all four configurations, and the
  hand-off views of all four, with the LEF of ``gsp_125_meco`` equal to that of
  ``gsp_125`` pin for pin

Open:

- partial-load power, 46.5% on ``gsp_125`` with its spares (14.01 of 30.15 mW,
  against 46.0% without them in release 1.3) and 46.4% on ``gsp_125_meco``
  (14.03 of 30.21 mW), and as in release 1.3 on the others
- the three seeded runs of ``gsp_125``, which the row now keeps for
  ``gsp_125`` alone
- the queue checks of ``gsp_125`` at 8.0 ns, a new row: no violation in twelve
  runs, but ``backpressure`` at seed 1 stops on the locked bench's
  precondition
- the speed grade's LEF (review case T2), now differing from release 1.2's in
  4,806 lines

Not checked, added by this release:

- no same-edge meeting is placed with the register edge within 0.5 ns of a
  core edge at either period, and the speed grade's RTL checks run with the
  register clock 4.8 ns after a core edge (seed 1) alone
- LAST_FRAME's reads, like FRAME_STATUS's, placed at the counting and restart
  edges in the ``backpressure`` run alone
- the release 1.4 host procedure on a configuration without LAST_FRAME (review
  case M8), not simulated, since the bench of ``gsp_125`` is locked. The
  interface specification tells the host to read ID first. Closed in release
  1.6.
- the four-state run, which did not watch LAST_FRAME, whose clearing at
  power-up was seen only in the reset run's register reads. Closed in release
  1.5.
- the metal-only ECO's change, checked against the cones and by equivalence
  with the patched synthesis, and the spare passed over after the router stops
  on its shut-in pin

Targets added:

.. table::

   ============================  =============================================
   target                        what it does
   ============================  =============================================
   ``make meco-layout``          the patched copy synthesized at 8.0 ns, the
                                 change mapped onto spare masters, bound,
                                 routed and compared, under
                                 build/gsp_125_meco/final
   ``make meco-pictures``        the pictures of gsp_125 with its spares and
                                 of the ECO with its bound spares and rerouted
                                 nets
   ``make meco-handoff``         the ECO's hand-off views, each checked, with
                                 its LEF compared with gsp_125's
   ``make meco-own``             the own checks on the ECO's layout and the
                                 RTL checks at 8.0 ns
   ``make meco-bench``           every run of the LAST_FRAME bench at 8.0 ns
   ``make meco-phases``          the 34 seeded runs at 8.0 ns on the
                                 LAST_FRAME bench
   ``make meco-proof``           the proof of the frame status unit with
                                 LAST_FRAME
   ``make g125-rtl-test``        the RTL checks of gsp_125 at 8.0 ns on their
                                 bad inputs
   ``make meco-rtl-test``        the RTL checks of gsp_125_meco at 8.0 ns on
                                 their bad inputs
   ``make g125-floorplan-test``  the floorplan check's spare cases, an untied
                                 input and a dropped spare
   ``make meco-test``            the ECO's cell check on an added delay cell
                                 and a resized mux2
   ``make meco-route-test``      the ECO's layer, splice and route checks on
                                 the routing trial
   ``make meco-proof-test``      the proof with LAST_FRAME on an early load
                                 and a renamed register
   ``make meco-bench-test``      the LAST_FRAME bench on an early load and on
                                 the gate without its reset term
   ============================  =============================================

Release 1.3
-----------

Release 1.3 is commit 0a7deeb, rebuilt with ``git checkout 0a7deeb && make
signoff``. Its release run, run 35, rebuilt every result in 59 minutes 22
seconds and gave SIGNOFF PASS for all three configurations, and run 36,
``signoff run --release`` of ``gsp_125`` on that build, gave SIGNOFF PASS
(*Runs 35 and 36: release-1.3*). The final DEFs of ``gsp`` and ``gsp_eco``
equal release 1.2's by sha256, and their hand-off views are byte for byte the
same. ``make ci`` took 4 minutes 13 seconds beside run 35.

Release 1.3 adds ``gsp_125``, the function of release 1.2 (the RTL of release
1.1 with the patches in ``eco/``, ID 0x47535002) synthesized at 8.0 ns and laid
out afresh by the same floorplan, pin, macro, power grid, scan and clock tree
scripts in the outline and pins of release 1.2 (*Runs 30 to 34:
speed-grade-125*). The constraints take the core period from
``CORE_PERIOD_NS``, 8.695 ns by default, and the hand-off constraints carry it
as a number. ``gsp_125`` gave SIGNOFF PASS in run 34, on the inputs of commit
b6d0d14, with setup +0.266 ns, hold +0.054 ns at the fast corner and partial
load at 46.0% (13.63 of 29.64 mW). The sign-off's own clock spread is
0.256 ns, and every clock gate enable meets its checks (worst +0.763 ns setup
and +0.568 ns hold, slow corner). ``make handoff`` writes the views of all
three releases, and the floorplan check keeps its verdict in a file, so a
second ``make`` redoes nothing.

Closed:

- the closure plan of the speed grade, reviewed as cases T1 to T5
- the twelve bench runs, passing on the speed grade at 8.0 ns
- the speed grade's flow at 8.0 ns with its record queue fill (75%, where 80%
  left one global route edge over)
- the whole sign-off of all three configurations, and the own checks on all
  three layouts, on the first two also the same-edge probe, the queue checks,
  the reset run and the power split
- the hand-off views of all three, each LEF compared with the release before

Open:

- partial-load power, 46.0% on ``gsp_125`` (13.63 of 29.64 mW at 8.0 ns) and
  as in release 1.2 on the others
- three of the 34 seeded bench runs of the speed grade at 8.0 ns (``make
  g125-phases``), a new row. The sign-off's bench takes twelve runs at most, so
  the runs that spread the phase between the two clocks over the core period
  are the project's own check. The bench is locked with the function, so
  register accesses placed at a chosen core edge within 0.5 ns of the register
  edge stay uncovered at 8.0 ns.
- the speed grade's LEF, equal to release 1.2's in every line but comments and
  the pins' antenna figures (4,886 lines), not apart from its comment line
  alone as release 1.3 asked. Pins, their shapes and order, the outline and
  the obstructions are equal (review case T2).

Not checked, added by this release:

- the same-edge probe, the queue checks and the reset run, which ran on the
  RTL at 8.695 ns alone. Closed in part in release 1.4.
- the flow's port-path pessimism against the reference register (review case
  T5)

Targets added:

.. table::

   =======================  ==================================================
   target                   what it does
   =======================  ==================================================
   ``make``                 every result of the three configurations, views
                            included, and a second make on a finished build
                            redoes nothing
   ``make g125-flow``       the speed grade from synthesis to GDS at 8.0 ns,
                            under build/gsp_125/final
   ``make g125-handoff``    the speed grade's hand-off views, each checked,
                            with its LEF compared with release 1.2's
   ``make g125-own``        the own checks on the speed grade's layout
   ``make g125-phases``     the 34 seeded bench runs at 8.0 ns listed in
                            tests/speed_grade_runs.txt
   ``make timing-classes``  a layout's failing endpoints by class at 8.0 ns,
                            with the sign-off's parasitics
   =======================  ==================================================

Release 1.2
-----------

Release 1.2 is commit 69690d8, rebuilt with ``git checkout 69690d8 && make
signoff``. Its release run, run 28, rebuilt every result in 49 minutes 57
seconds and gave SIGNOFF PASS for both configurations, and run 29, ``signoff
run --release`` of both on that build, gave SIGNOFF PASS (*Runs 28 and 29:
release-1.2*). ``make ci`` took 3 minutes 41 seconds.

Release 1.2 adds ``gsp_eco`` and the read-only register FRAME_STATUS (0x0008),
which counts the active records of the frame being written back and the frames
since the core reset. ID reads 0x47535002. It is a functional ECO on the routed
database of release 1.1: the RTL, constraints, bench, model and stage scripts
of release 1.1 are unchanged, the RTL and test changes are patches in ``eco/``
that make applies to a copy, and the ECO stage copies the changed registers'
cones into the routed database with every existing cell in place. Its whole
sign-off, run 27, gave SIGNOFF PASS with no existing cell moved, 467 cells
added (at most 950), 236 removed, 43 clock tree cells added and 1,135 nets
rerouted (at most 1,528) (*Run 25: frame-status-eco*). The sign-off's own
clock spread is 0.501 ns, and the worst clock gate enable check has +1.374 ns
for setup and +0.429 ns for hold.

Closed:

- the frame status register, reviewed as cases S1 to S4
- FRAME_STATUS read and checked against the model in every bench run, with
  the bench failing on a unit that counts each beat one edge early (``make
  eco-bench-test``)
- a proof of the frame status counter against a reference counter, which
  covers its saturation at 0x3FFFFF (``make eco-proof``), failing on the unit
  without saturation (``make eco-proof-test``)
- the frame status ECO on the routed database, with its frozen table
- the whole sign-off of both configurations and the own checks on both
  layouts, with the ECO's chain trace failing on its bad input (``make
  eco-test``)
- the hand-off views of release 1.2 (``make eco-handoff``), whose LEF equals
  release 1.1's apart from its comment line

Open: partial-load power, 45.9% on the layout of release 1.2 (12.42 of
27.04 mW), as on release 1.1 (12.32 of 26.82 mW).

Not checked, added by this release:

- FRAME_STATUS reads placed at the edge that counts a beat and at the edge
  that restarts the count in the ``backpressure`` run alone, one of each
- a read within 200 ns of a reset edge matched against any value between its
  request and its acknowledge, so that the reset runs check the value after a
  reset less tightly. Left out of the list from release 1.3 on, with no run
  that closed it, and listed again under release 1.6.
- the proof, which covers the counter unit alone and not its wiring to the
  record bits or the read multiplexer, which the bench covers

Targets added:

.. table::

   =======================  ==================================================
   target                   what it does
   =======================  ==================================================
   ``make eco-layout``      the frame status ECO on the layout of release 1.1,
                            under build/gsp_eco/final
   ``make eco-handoff``     the hand-off views of release 1.2 under
                            build/gsp_eco/handoff, with the LEF compared with
                            release 1.1's
   ``make eco-own``         the own checks on the ECO's layout
   ``make eco-test``        the ECO's chain trace on a layout with one added
                            flop off its chain
   ``make eco-proof``       the proof of the frame status counter against its
                            reference counter
   ``make eco-proof-test``  the proof on the unit without saturation
   ``make eco-bench-test``  the bench on a unit that counts each beat one edge
                            early
   =======================  ==================================================

Release 1.1
-----------

Release 1.1 is commit f9b7049, the commit marked as the release (388f5ae) with
two lines of the specification's power split corrected. It is rebuilt with
``git checkout f9b7049 && make signoff``. Its release run, run 23, rebuilt
every result in 24 minutes 6 seconds and gave SIGNOFF PASS with ``record``
against run 22, and run 24, ``signoff run --release``, gave SIGNOFF PASS
(*Runs 23 and 24: release-1.1*).

Release 1.1 is a power recovery. The record queue's entries stand in groups of
four, so a record bit reaches three group gates and the open group's four
entry gates instead of all eleven entry gates of its lane. Partial load fell
from 46.2% to 45.9% of full load. The function, the interface, the outline and
every other target are those of release 1.0. A clock gate at the root of each
lane's pipeline and entries that hold their value were measured and not kept
(*Run 21: queue-isolation*). The sign-off's own clock spread is 0.270 ns, and
the worst clock gate enable check has +1.349 ns for setup and +0.435 ns for
hold.

Closed:

- the queue's write groups, reviewed as cases G1 to G5
- the mutants of the sign-off's draw, which changed with the RTL, caught but
  for two survivors (28 of 30 and 20 of 20, review cases F1 and F3)
- a bound checker of the queue's write groups over all twelve runs (``make
  own-queue-checks``) and a four-state reset run on the RTL that answers the
  second surviving mutant (``make own-reset``), both in ``make ci``
- the power split by part of the design (``make own-power-split``) and clock
  skew between the registers of each timed path with the clock gates' enable
  checks, among the own checks
- the RTL's second change after the freeze, for the partial-load limit, with
  the outline kept
- the whole sign-off (run 22)

Open: partial-load power, 45.9% of full load against 40% (12.32 of 26.82 mW).
Four attempts have missed it: the three of release 1.0 and the write groups of
run 21. By the power split of the specification's section Power, one write of
a record into its entry, the entry's clock, the output multiplexer and the
port buffers draw 3.38 mW of idle and streaming power, so the limit leaves
1.45 mW for the always-on clock tree, the write fan-out, the pointers and
every other part, which draw 4.10 mW.

Not checked, added by this release:

- power, which moves by a few tenths of a mW between placements of the same
  logic
- the queue checks, which read the queue's internal nets

Targets added:

.. table::

   =========================  ================================================
   target                     what it does
   =========================  ================================================
   ``make own-queue-checks``  the bound checker of the queue's write groups
                              over the twelve bench runs
   ``make own-reset``         the four-state reset run on the RTL
   ``make own-power-split``   each power run's standard-cell power by part of
                              the design
   =========================  ================================================

Release 1.0
-----------

Release 1.0 is commit 365a9de, rebuilt with ``git checkout 365a9de && make
signoff``. Its release run, run 19, rebuilt every result and the hand-off views
in 19 minutes 26 seconds and gave SIGNOFF PASS with ``record`` against run 18,
and run 20, ``signoff run signoff/gsp.toml --release``, gave SIGNOFF PASS
(*Runs 19 and 20: release-1.0*).

Release 1.0 is ``gsp`` at 115 MHz, with the record queue of runs 16 and 17.
Its figures come from the whole sign-off run 18 on the layout of run 17 and
from the own checks on that layout: setup +0.528 ns, hold +0.098 ns at the fast
corner, 31,289 placed cells and partial load at 46.2% of full load (12.70 of
27.50 mW).

Closed:

- the specification, the interface specification, the review table and the
  integration notes, with the record queue reviewed as the plan was (cases Q1
  to Q7)
- the reference model and the self-checking testbench, twelve runs in the
  sign-off's list, with the same-edge walk of frame starts against register
  writes at the end of ``settings``, the in-flight bound of eleven records in
  every run, coverage of 100% of lines and 99.4% of branches, and 29 of 30 and
  20 of 20 mutants caught (the survivor changes no output, review case F1)
- RTL freeze with the outline fixed at 1875.84 x 1171.80 um of core and
  1896.00 x 1194.48 um of die (run 11). The RTL changed once after it, for the
  partial-load limit, and the outline stayed.
- the flow from synthesis to GDS, with scan, the record queue placement, clock
  trees, routing, the ECO stage and the GDS merge
- the whole sign-off in both modes at the slow, typical and fast corners (run
  18), with the static drop fed where the chip's assumed TopMetal2 grid
  crosses the straps
- the project's own checks: scan flush through all eight chains, the
  four-state run, gated flops, utilization, clock skew and insertion,
  clock-path slew at every corner and mode, TopMetal2 spacing and the
  same-edge probe, each seen to fail on its bad input (``make own-test``)
- the hand-off views (``make handoff``): GDS, LEF, Liberty of both modes at
  the slow and fast corners, SPEF, netlist, and stand-alone constraints of both
  modes at both corners, each checked against the design's ports and in a
  plain OpenSTA session, with the constraint check failing on its three bad
  inputs

Open: partial-load power, 46.2% of full load against 40%. Three attempts have
missed it: the gated record buffer of the plan, the five RTL changes of run 10,
and the record queue of runs 16 and 17, which writes each record once from the
port and drives the output pins from its entry. What limits it is the cost of
one 192-bit record a cycle through the block with the bench's data, whose bits
change in about half their places from beat to beat. The queue write, the
output multiplexer and the port drivers draw 4.16 mW at partial load, more
than the 3.00 mW that the limit leaves beside idle power.

Not checked, each still listed under release 1.6:

- the power figures, taken at the typical corner from the bench's own activity
- the static drop, fed at ideal points on TopMetal1
- the DRC deck's density rules, and the SRAMs inside their edges
- the race of a reset close to a table-write edge (review cases R8 and D2)
- the same-edge meetings, aimed at from the ports with the write's edge that
  the interface specification states, and confirmed by a probe that reads
  internal signals of the frame control and the register file
- flat timing across a hierarchy, which does not apply
- the corners of the SPEF views, and the bounds between the two clocks, which
  the timing views leave out
- ``make own-test`` in the release run, which ran on the layout of run 17 and
  not in the release run's clone (closed in release 1.6, whose ``make signoff``
  runs it)

Targets:

.. table::

   =================  ========================================================
   target             what it does
   =================  ========================================================
   ``make ci``        the test command: bench, coverage and mutants, the
                      same-edge probe on the RTL, the flow through placement
                      with the floorplan check, equivalence of the placed
                      netlist and the early sign-off run on the placed layout
   ``make final``     every stage to the routed layout and GDS under
                      build/gsp/final
   ``make handoff``   the hand-off views under build/gsp/handoff, each checked
   ``make signoff``   rebuilds every result, then runs the whole sign-off and
                      the project's own checks
   ``make own``       the project's own checks on the last layout
   ``make own-test``  each own check on its bad input, which must fail
   =================  ========================================================
