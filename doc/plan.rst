TINIAN-GSP specification
========================

TINIAN-GSP is the ghost-state predictor of an e-paper display controller. On
every panel refresh frame the frame-buffer DMA streams each pixel's 48-bit
state record into the block, and the block writes the updated record back and
sends a 2-bit drive code toward the source drivers. Four identical lanes each
process one pixel per core cycle, so one 192-bit beat carries four records.
The block is built in IHP SG13G2 for a core clock of 115 MHz (8.695 ns) and is
hardened as one flat level named ``gsp`` with eight SRAM macros. A 125 MHz
speed grade of the same function, ``gsp_125``, is implemented in the same
outline and pins (125 MHz speed grade).

The ports, the register map and the behaviour seen at them are given in the
interface specification. This document gives the function, the pipeline, the
clocking and the physical plan.

Record
------

.. table::

   ======  =======================  =========================================
   bits    field                    coding
   ======  =======================  =========================================
   11:0    reflectance estimate R   unsigned, 0 to 4095
   21:12   remnant charge Q         two's complement, -512 to 511
   25:22   nominal gray G           unsigned
   32:26   waveform index W         unsigned
   38:33   frame phase P            unsigned, 0 to 63
   39      active flag A            1 while an update runs
   45:40   dwell count D            unsigned, saturates at 63
   47:46   reserved                 returned as received
   ======  =======================  =========================================

Lane n takes bits 48n+47:48n of the record beat and bits 4n+3:4n of the
target beat, and writes bits 48n+47:48n of the output beat and bits 2n+1:2n of
the drive word.

Pixel coordinates
-----------------

The beat that carries ``rec_in_tuser`` is the first beat of a frame and has
beat column 0 and line 0, also after a beat with ``rec_in_tlast``. A beat that
follows a beat with ``rec_in_tlast`` has beat column 0 and the next line.
Every other beat has the beat column of the previous beat plus one and its
line. The beat column is 10 bits and the line
12 bits, both counting modulo their width. Both are 0 after a core reset, so
the first beat after it has column 0 and line 0 with or without a frame start. The
x coordinate of lane n's pixel is the beat column times four plus n (12 bits),
and its y coordinate is the line.

Pixel operation
---------------

Each record is handled once per frame by the four units of its lane, in this
order. All arithmetic below is exact in the widths given. ``>>>`` is an
arithmetic right shift, so ``(v + 2^(s-1)) >>> s`` rounds v / 2^s half up.
``sat_u12`` clamps to 0 to 4095 and ``sat_s10`` to -512 to 511.

Start unit
^^^^^^^^^^

A pixel is inside the region when x_first <= x <= x_last and
y_first <= y <= y_last, compared as unsigned 12-bit values. An update opens
when all of these hold:

* the frame's arm bit is set,
* the pixel is inside the region,
* A is 0,
* the 4-bit target gray T differs from G, or the frame's force bit is set.

When an update opens, W becomes {T, R[11:9]}, P becomes 0, D becomes 0, A
becomes 1 and G becomes T. The pixel is active in this frame when A is 1 after
this step. An active pixel ignores its target gray.

Waveform unit
^^^^^^^^^^^^^

An active pixel reads word {W, P[5:4]} (9 bits) of its lane's 512 x 32
waveform table and takes the code C = word[2k+1:2k] with k = P[3:0].

.. table::

   ====  ============
   C     drive
   ====  ============
   0     hold
   1     +15 V
   2     -15 V
   3     end
   ====  ============

C is sent on the drive link, end included. When C is 3 or P is 63 the update
closes: A becomes 0 and P keeps its value. Otherwise P becomes P + 1. A pixel
that is not active sends 0 (hold) and reads no table.

Model unit
^^^^^^^^^^

An active pixel reads word {C, R[11:9], Q[9:7] xor 4} (8 bits) of its lane's
256 x 64 model table. Q[9:7] xor 4 is the charge knot in offset binary. Bits
31:0 of the word hold temperature band 0 and bits 63:32 band 1. Within a band
half h:

.. table::

   ==========  ========  ====================================
   bits of h   name      coding
   ==========  ========  ====================================
   11:0        V         value at the knot, unsigned
   21:12       S_R       change over one R cell, signed
   31:22       S_Q       change over one Q cell, signed
   ==========  ========  ====================================

With the cell fractions f_R = R[8:0] (0 to 511) and f_Q = Q[6:0] (0 to 127),
each band b gives

.. code-block:: text

   acc_b  = S_R,b * f_R + 4 * S_Q,b * f_Q                 (20 bits, signed)
   band_b = sat_u12(V_b + ((acc_b + 256) >>> 9))

and the two bands are blended by the frame's temperature weight w (8 bits,
unsigned) into the new reflectance

.. code-block:: text

   diff = band_1 - band_0                                 (13 bits, signed)
   R'   = sat_u12(band_0 + ((diff * w + 128) >>> 8))      (product 21 bits)

Charge unit
^^^^^^^^^^^

An active pixel's charge follows a leaky integrator with the frame's leak
coefficient k (8 bits, unsigned) and the frame's signed 8-bit step s[C] for
its code:

.. code-block:: text

   leak = (Q * k + 128) >>> 8                             (product 18 bits)
   Q'   = sat_s10(Q - leak + s[C])

Resting pixel
^^^^^^^^^^^^^

The output record of an active pixel carries R', Q', the G and W of the start
unit, the P and A of the waveform unit, and D = 0. A pixel that is not active
keeps R, Q, G, W and P, leaves A at 0, and its dwell count becomes
min(D + 1, 63). The reserved bits are returned as received in both cases.

Frame settings
--------------

The host writes the region, temperature weight, leak coefficient, steps, arm
and force into staging registers and then writes the commit bit. A frame's
first beat reaches the start unit as follows:

* With commit set, the staged set becomes the frame set and commit clears.
  Arm and force of the frame set are the staged ones.
* With commit clear, the frame set keeps its region, weight, leak and steps,
  and its arm and force become 0.

Arm and force therefore act in exactly the frame that takes a commit. An
update opened in that frame then runs on through later frames as its record
carries it. A write to any staging register clears commit, so only a commit
written after the last staging write can take effect, and a set written over
several accesses is never split across frames. After a core reset the frame
set, every stage's copy of it, the staging registers and commit are 0.

Every stage that uses a setting holds its own copy. A frame-start marker
travels with each beat, and each stage loads its copy from the stage before it
when the marked beat enters. Beats of the previous frame still in the pipeline
keep the previous frame's values, even when frames are one beat long.

.. table::

   ==============  ===========================  ========================
   setting         used for the beat in stage   copies held
   ==============  ===========================  ========================
   region, arm,    0 (decided at edge 1)        frame set
   force
   leak k          3 (leak product)             stages 1 to 3
   steps s         4 (charge sum)               stages 1 to 4
   weight w        6 (blend product)            stages 1 to 6
   ==============  ===========================  ========================

Pipeline
--------

Edges are counted from the clock edge at which a beat is accepted (edge 0).
Every stage moves on one global advance signal, so the lanes stay in step.

.. table::

   ====  ===============================================================
   edge  work completed at this edge
   ====  ===============================================================
   0     record written to the lane's record queue, and target beat
         captured in the joined input slice
   1     region compare and open decision; waveform address latched by
         the waveform SRAM
   2     waveform word captured beside the macro pins
   3     code select and close decision; model address latched by the
         model SRAM
   4     model word captured beside the macro pins; drive codes enter the
         drive output slice; leak product
   5     slope products of both bands; charge sum, round and saturate
   6     band sums, round and saturate
   7     band difference times temperature weight
   8     blend add, round and saturate, written into a result slot with
         the active pixel's other fields; record offered at the pins
   ====  ===============================================================

The output handshake can complete at edge 9, so the record-in to record-out
latency is exactly 9 core cycles without backpressure when no table access's
bubble is inserted while the beat waits in the input slice, and 10 for a beat
held back by a bubble, against the limit of 10.
Throughput is four pixels every cycle, 460.03 Mpix/s at 8.695 ns, with no
bubble at line or frame ends.

Record queue
^^^^^^^^^^^^

Each lane writes every record once, straight from ``rec_in_tdata`` and with
the resting dwell count already applied, into an eleven-entry record queue,
and the record stays in its entry until it leaves at the pins. Each entry has
its own clock gate, whose enable is the handshake itself, and only the entry
under the write pointer sees the port data. The entries stand in groups of four
(entries 0 to 3, 4 to 7 and 8 to 10). The accepted record passes one gate a
group, which opens only for the group that holds the write pointer, and each
entry has its own gate behind its group's, so a record bit reaches three group
gates and four entry gates rather than eleven entry gates. A one-hot register
beside the write pointer names the open group and moves with it, so that the
group gates open from a flop. Three one-hot pointers move
through the queue in the order of acceptance. The write pointer moves on every
accepted beat, the take pointer when the beat enters stage 1, and the output
pointer when the record output handshake completes. The start unit reads the
entry under the take pointer, and ``rec_out_tdata`` is driven from the entry
under the output pointer.

A beat holds its entry from edge 0 until its output handshake. At most two
beats wait in the input slice, seven lie in stages 1 to 7 and two wait at the
output, so at most eleven entries are in use, and a beat is accepted only while
the input slice holds at most one, that is while at most ten are in use. The
entry under the write pointer is therefore always free.

The fields R, Q, P and A of an active pixel come from one of two result slots
a lane, which load at edge 8 for an active pixel alone, and D is then 0. An
update opened in the frame also takes G from the target and the top four bits
of W from it, so the target travels with the active pixel's stages. A flag a
slot marks whether the record in the output position is active, and a write
and a read select choose the slot in the order of the records. Only the fields
that the units need travel in stage registers, and the stage banks from edge
1 on load only for an active pixel. A resting beat therefore clocks one queue
entry a lane, the target slice, the pointers, the valid bits, the result
flags and the output frame flags. Beside them the take and output
multiplexers of every lane and the 192 record output pins switch on every
beat.

Backpressure
^^^^^^^^^^^^

The record output position and the drive output slice each hold two entries.
The record output position holds no data of its own. It counts the records
between edge 8 and their handshake, which stay in their queue entries and
result slots. Advance is high when both hold at most one entry, and is computed from
their registered occupancy alone, so ``rec_out_tready`` and ``drv_ready``
never reach a pipeline enable in the same cycle. With both outputs always
ready each slice holds one entry and advance stays high.

The record and target beats are accepted together. The joined input slice
holds two entries of the target beat and the frame flags, and registers its
space flag. Each stream's ready is that
flag ANDed with the other stream's valid, so a record never waits inside the
block for its target. A beat leaves the input slice on advance unless a bubble
is being inserted for a host table access.

A stalled SRAM stage issues no new read, and each macro holds its output until
the capture register takes it.

Host table access
-----------------

Table writes are broadcast to all four lanes, and table reads name one lane.
Every table access is one self-contained 32-bit access. A model-table write
drives the bit mask of one 32-bit half from address bit 0, so no half is staged
across accesses.

A table access takes one bubble, which the input slice inserts by withholding
one beat on an advance. The access is issued to the waveform SRAMs at the edge
at which the bubble enters stage 1, and to the model SRAMs at the edge at
which it enters stage 3, so a pixel read and a host access never meet on one
SRAM port. The beats accepted before the bubble read the old word and the
beats after it the new one.

A host read is captured one edge after its issue in the lane's own host
capture register, whatever the advance signal, and the register file copies
it one edge later. The pixel capture registers load only on advance, so a read
during a stall disturbs no pixel. An issued access therefore acknowledges a
fixed two core cycles after issue. When the synchronized request falls before
the access is issued (a bubble can wait while the outputs stall), the core
drops the access. A bubble not yet inserted is withdrawn and costs no beat
slot, and one already in the pipeline passes on empty.

Frame status
------------

From release 1.2 the register FRAME_STATUS tells the host how many records of
the last frame were still active, so that the controller can stop refreshing
the panel once a frame has written back no active record. The interface
specification gives its fields and timing.

The unit ``gsp_frame_status`` sits beside the output slice. At every edge at
which ``rec_out_tvalid`` is 1, or was 1 with a handshake at the edge before, it
registers the handshake (``rec_out_tvalid`` and ``rec_out_tready``), ``tuser``
and the active flag of each lane's record at the pins. ``rec_out_tready`` has a
3.5 ns input budget, so it meets only this register and one AND gate ahead of
it, and the count is formed from the registered copy. At the next edge a
registered handshake adds the number of active records, 0 to 4, to the 22-bit
active count, which holds at its top, or restarts the count with that number
and adds one to the 8-bit frame count when the beat carried ``tuser``. The
register file reads both counts through the read multiplexer at address 0x0008,
and ID reads 0x47535002.

The unit has 36 flops behind two clock gates. The sample gate is enabled while
``rec_out_tvalid`` or the registered handshake is 1. The count gate is enabled
only by a registered handshake whose beat carries ``tuser`` or an active
record, since a beat of resting records leaves both counts as they are. The
sample gate does not take ``rec_out_tready``, which would bring the late input
onto a clock gate enable. On the layout of release 1.2 the unit and its taps
add 0.22 mW at full load, 0.10 mW at partial load and 0.02 mW at idle to the
figures of release 1.1 (typical corner, estimates), so partial load stays at
45.9% of full load. Both counts take the core reset and are
unaffected by the register-port reset. The release 1.1 RTL is unchanged, and the
unit, the ID and the read multiplexer input are a patch that the ECO stage
applies to the routed database.

Memories
--------

.. table::

   ==========  ===============================  =================  ==================
   table       macro                            size (um)          clock to data,
                                                                   slow / fast (ns)
   ==========  ===============================  =================  ==================
   waveform    RM_IHPSG13_1P_512x32_c2_bm_bist  416.64 x 191.34    6.38 / 2.34
   model       RM_IHPSG13_1P_256x64_c2_bm_bist  784.48 x 118.78    5.15 / 1.88
   ==========  ===============================  =================  ==================

Each lane has one of each. Each macro sits behind its own wrapper, which ties
the BIST inputs off, ties A_DLY to 1, drives the bit mask and forces the memory
enable low in test mode. Tables are not cleared by reset.

The macros are outside the scan chains and their BIST inputs are tied off, so
the tables are tested from the register port by a March C- run, whose
procedure, time and fault coverage are given in the Test section of the
integration notes.

A table write must complete as requested or not at all. The flops whose state
selects a host access, its write enable and the address multiplexer (the
access pending flags, the bubble request, the bubble position and the output
slice occupancy behind advance) are cleared by a reset whose assertion is
synchronized to ``core_clk``, so they change only just after a clock edge.
The write address, data and mask come from holding registers without reset.
A reset near an edge can then at most cancel a whole write, which the repeated
access after the reset carries out. The macro model has no timing checks, so
simulation cannot show this race, and the wrapper's structure is its check.

Clocks, resets and crossings
----------------------------

.. table::

   ===========  =========  ==================  ==========
   clock        port       functional          scan shift
   ===========  =========  ==================  ==========
   core         core_clk   115 MHz (8.695 ns)  25 MHz
                           125 MHz (8.0 ns)
                           in ``gsp_125``
   register     reg_clk    25 MHz, async       25 MHz
   ===========  =========  ==================  ==========

Uncertainty is 260 ps for setup and 50 ps for hold on every clock, with 5%
derates on cells and nets. The modes are ``func`` and ``shift``. In ``shift``
``scan_en`` and ``test_mode`` are 1 and both clocks run at 25 MHz.

The resets ``core_rst_n`` and ``reg_rst_n`` are active low. Each is asserted
asynchronously and released through a two-flop reset synchronizer in its own
domain. The core domain also has a fully synchronized copy for the flops that
select a table write. In test mode the reset pins reach the flops directly.

Each reset must stay low for at least 160 ns (four ``reg_clk`` periods). For
``reg_rst_n`` this covers the core's reaction to a falling request: the core
sees the request fall within three core cycles, an access issued before that
acknowledges two cycles after issue, and the acknowledge falls one cycle after
the core sees the request low, which is at most 78 ns in all. For
``core_rst_n`` the register side needs no length of its own, because the core
reset clears its acknowledge and core-state synchronizers at once.

All programmable state lives in the core domain. The register port is bridged
by a four-phase level handshake: a request level from ``reg_clk`` and an
acknowledge level from ``core_clk``, each through a two-flop synchronizer.
Address, write enable and write data are held in ``reg_clk`` holding
registers, and read data in a ``core_clk`` register, each stable while the
handshake qualifies it. The holding registers have no reset and load only when
the register side accepts a request. Each side returns to idle only after it
sees the other side idle. The core copies address and data into its own
unreset registers when it takes the request. The core reset state crosses to
``reg_clk`` through a synchronizer, and the register side takes no new request
while it shows the core in reset. The core reset also clears the register
side's acknowledge and core-state synchronizers at once, and the register side
completes an access only with the core out of reset. An access that a core
reset cuts therefore keeps its request up and is carried out after the reset,
and ``reg_ack`` stays 0 meanwhile. Both synchronizers' inputs are 0 when the
core reset is released, so that release needs no timing against ``reg_clk``.
There are no other crossings.

Clock gating
------------

Every pipeline bank is behind a clock gate (sg13g2_slgcp_1 in the
``gsp_clock_gate`` wrapper, with ``scan_en`` on SCE). The enable of a bank is
advance and the previous stage's valid bit, and for the banks after the
waveform address also the previous stage's active flag. A bank that takes a
host read adds the host token. Enables are computed one stage ahead from flops,
because the drive class and the region compare settle late in the cycle and
fan out widely. Two kinds of bank are exceptions. The stage 1 bank's enable
is the open decision itself, which also enables the waveform read in the same
cycle and drives one gate a lane, so it adds no late path. The record queue
entries' enables are the handshake itself, ``rec_in_tvalid`` and ``tgt_tvalid``
with the registered space flag and the entry's write pointer bit, because the
entry must load at the edge that accepts the beat. That path starts at the
3.5 ns input budget and reaches 44 gates. Configuration registers are gated by
registered write strobes. Only the synchronizers and a few control flops run
free.

Wide data is held still at the inputs of banks that cannot load. The record
queue's write data reach only the group and the entry under the write pointer,
the second entry of each slice sees its input only while the slice's head is
held, and the waveform SRAM's pixel address is 0 in a cycle without a pixel
read.

Power
-----

Power is judged on three bench runs, each over the window that it prints.
Full load is ``workload``, partial load is ``partial`` (a region over a quarter
of the streamed pixels for 40,000 beats, the rest resting) and idle is ``idle``
(clocks running, no beats). Standard-cell power must stay at most 15% of full
load at idle and at most 40% at partial load. The figures are estimates at the
typical corner, with the layout's own extraction.

Full and partial load both stream a beat every cycle. With I the idle power, S
the power that every streamed beat costs whatever its pixels do, and A the
power that follows the active pixels at full load, full load is I + S + A and
partial load I + S + A/4. Partial load therefore stays within 40% of full load
only when I + S is at most A/4. The three runs give A = 4(F - P)/3 and
S = P - I - A/4 from full load F and partial load P.

.. table::

   ============================  ======  ======  ======  =======  ======  =======
   layout                        I       S       A       I + S    A/4     partial
                                 (mW)    (mW)    (mW)    (mW)     (mW)    / full
   ============================  ======  ======  ======  =======  ======  =======
   run 11, record buffer         2.68    9.21    17.29   11.89    4.32    55.6%
   run 16, record queue          2.34    7.04    20.69   9.38     5.17    48.4%
   run 17, queue regions         1.93    5.84    19.74   7.76     4.93    46.2%
   run 21, queue groups          1.72    5.76    19.33   7.48     4.83    45.9%
   ============================  ======  ======  ======  =======  ======  =======

``make own-power-split`` divides each run's standard-cell power by part of the
design. Registers go by name, clock buffers by the gates and registers below
them, and a cell of logic by the registers and ports that its outputs reach.
On the final layout of run 21 the parts draw the following.

.. table::

   ================================  =======  =======  =======  =======
   part                              I (mW)   S (mW)   A (mW)   I + S
   ================================  =======  =======  =======  =======
   queue entry registers             0.00     1.52     -0.18    1.52
   queue entry gates                 0.00     0.20     -0.03    0.20
   queue write fan-out               0.00     0.68     -0.11    0.69
   fan-out into unwritten entries    0.00     0.20     -0.02    0.20
   queue entry clocks                0.08     0.34     0.00     0.42
   output multiplexer                0.00     0.90     0.11     0.90
   port buffers                      0.18     0.16     -0.08    0.34
   always-on clock tree              1.15     0.00     0.00     1.15
   lane pipeline                     0.12     0.60     19.27    0.72
   beat control and pointers         0.10     0.82     0.25     0.92
   shared logic                      0.00     0.34     0.07     0.34
   register port and control         0.09     0.00     0.06     0.09
   total                             1.72     5.76     19.33    7.48
   ================================  =======  =======  =======  =======

A negative A only means that the workload's records change in fewer bits from
beat to beat than those of the partial run. The D pins of the entries that are
not written never switch, because each entry has its own gate in front of
them, so the D-pin energy of sg13g2_sdfrbpq_1 is paid by the written entry
alone. What the other entries cost is the fan-out that carries each record bit
towards them. Before the groups, each bit reached all eleven entry gates of
its lane through three or four buffers, and that fan-out drew 1.02 mW at
partial load on the layout of run 17. With the groups, whose gates count with
the fan-out, it draws 0.85 mW. Shared logic
is mostly the take pointer's fan-out to the start unit's multiplexer and the
output pointer's to the output multiplexer. The always-on tree is the part of
the clock trees above the clock gates and at the SRAMs and the free-running
flops.

One write of a record into its entry, the entry's clock, the output
multiplexer and the port buffers draw 3.38 mW of I + S. With A at 19.33 mW the
limit allows I + S of 4.83 mW, which leaves 1.45 mW for the always-on tree,
the write fan-out, the pointers and every other part, against 4.10 mW that
they draw. The two candidates beside the groups were measured at the clock
tree stage and not kept (run 21). A clock gate at the root of each lane's
pipeline subtree saved 0.19 mW at idle and 0.05 mW at partial load, because the
always-on tree still has to reach the SRAMs, the queue and the stage 1 gates in
the same area, and its own subtree added about 0.4 mW at full load. Entry
gates that hold the entry's value instead of clearing it saved 0.16 mW in the
entry registers and cost more in the gates that replaced the NOR gates. The
limit is therefore out of reach for the bench's record data with this
architecture.

Scan
----

Full scan uses eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``. Chains 0 to
6 hold the core domain and chain 7 the register domain, so no chain mixes
clocks. Flops are swapped for scan flops after the floorplan and stitched by
location after the first global placement. No chain ends on a synchronizer's
first stage.

Module plan
-----------

.. table::

   ================  ==========================================================
   module            contents
   ================  ==========================================================
   gsp               top: clock and reset wrappers, the units below, scan ports
   gsp_stream_in     joined input slice, queue write pointer, write group and
                     take pointer, bubble insertion
   gsp_frame         beat control pipeline, coordinates, frame set and its
                     per-stage copies
   gsp_lane          one lane: the four units, record queue, result slots, two
                     SRAM wrappers
   gsp_start         region compare, open decision, waveform address
   gsp_waveform      waveform capture, code select, close decision
   gsp_model         model capture, slope products, band sums, blend
   gsp_charge        leak product and charge sum
   gsp_stream_out    record output count, queue output pointer, result slot
                     selects, drive output slice, advance
   gsp_frame_status  frame status counts (from release 1.2, applied as an ECO)
   gsp_host_port     register side of the bridge
   gsp_regs          core side of the bridge, register file, table sequencer
   gsp_sram_wave     waveform macro wrapper
   gsp_sram_model    model macro wrapper
   gsp_clock_gate    clock gate wrapper
   gsp_sync          two-flop synchronizer
   gsp_reset_sync    reset synchronizer with test bypass
   ================  ==========================================================

The lane count is the parameter ``LANES``, 4 as planned.

Floorplan
---------

The die is a rectangle of 1.6 to 1 with its long edge south, against the DMA.
The core is cut into four vertical slices of equal width, one a lane, in the
order of the lanes' pins on the south edge. The outline is computed by the
floorplan step from the synthesized netlist, so that cells and macros fill 54%
of the core once scan, the clock tree and repair are in. The outline was fixed
at RTL freeze from the netlist of 21,890 cells and 4,683 flops, which the
figures in this section are taken from. Since then the floorplan stage keeps
the frozen core and reports a netlist that would ask for another.

.. table::

   ===========================================================  ==============
   area                                                         um2
   ===========================================================  ==============
   standard cells as synthesized (flops 229,420)                389,720
   scan swap, 14.5 um2 for each flop                            67,975
   clock tree, scan enable tree, port buffers and repair (8%)   36,616
   planned standard cells                                       494,311
   macros, 4 x (79,719.9 + 93,180.5)                            691,602
   core at 54% utilization                                      2,196,135
   ===========================================================  ==============

The scan allowance is exact, because every sg13g2_dfrbpq_1 is swapped for an
sg13g2_sdfrbpq_1, which is 3.84 um wider. The 8% for later cells is an
assumption, taken on the scanned cell area. The core width is the square root
of 1.6 times the core area, rounded up to four slices of whole 0.48 um sites,
and the height is the area over that width, rounded up to whole 3.78 um rows.

.. table::

   ============================  =========================
   dimension                     um
   ============================  =========================
   slice width                   468.96 (977 sites)
   core                          1875.84 x 1171.80
   die                           1896.00 x 1194.48
   margin, west and east         10.08 (21 sites)
   margin, south and north       11.34 (3 rows)
   ============================  =========================

Both margins are whole multiples of the 0.48 um and 0.42 um track pitches, so
the Metal1 to Metal5 tracks, laid from the die origin at 0.48 um in x and
0.42 um in y, fall on the cells' own grid. TopMetal1 keeps the LEF's 3.28 um
tracks, and TopMetal2 has no tracks. At the floorplan the cells after the scan
swap and the macros fill 52.3% of the core (54.0% with the allowance). After
placement they fill 54.3%. The frozen core is 2,198,109 um2 and the die
2,264,734 um2.

Macros
^^^^^^

Both tables of a lane are turned upright against the north edge of the core.
The model table stands at the west side of its slice with its pins facing
east, and the waveform table at the east side with its pins facing west, so
both pin edges face the channel between them. Each macro is found by its
master name and by the lane index in its instance path (``g_lane[n]``).

.. table::

   ========  ===============================  ===========  ================  =========
   table     macro                            orientation  size on the die   pin edge
   ========  ===============================  ===========  ================  =========
   model     RM_IHPSG13_1P_256x64_c2_bm_bist  R90          118.78 x 784.48   east
   waveform  RM_IHPSG13_1P_512x32_c2_bm_bist  R270         191.34 x 416.64   west
   ========  ===============================  ===========  ================  =========

Neighbouring slices' macros stand back to back across a gap of 10 um, half of
it in each slice, and the outer macros stand 5 um from the core's west and east
edges. The channel is what the slice leaves, 468.96 - 10 - 118.78 - 191.34 =
148.84 um. Below the model tables the south band is 387.32 um tall, and below
each waveform table the lane's area widens to the back of the next model
table.

.. table::

   ====  ==================  ==================  ==================
   lane  slice x (um)        model table x (um)  waveform table x (um)
   ====  ==================  ==================  ==================
   0     10.08 to 479.04     15.08 to 133.86     282.70 to 474.04
   1     479.04 to 948.00    484.04 to 602.82    751.66 to 943.00
   2     948.00 to 1416.96   953.00 to 1071.78   1220.62 to 1411.96
   3     1416.96 to 1885.92  1421.96 to 1540.74  1689.58 to 1880.92
   ====  ==================  ==================  ==================

The model tables span y = 398.66 to 1183.14 um and the waveform tables
y = 766.50 to 1183.14 um.

Keep-outs
^^^^^^^^^

The rows are cut 10 um beside and 5 um below every macro, so no cell sits
closer to a macro than that. Placement blockages fill the gaps between facing
macro backs and the strips between the outer macros and the core edge, over
the height that the facing macros share.

Record queue placement
^^^^^^^^^^^^^^^^^^^^^^

Every streamed beat is written from the south pins into a queue entry and read
from one back to the south pins, so each lane's record queue is placed in the
south band of its own slice, over its pins. The queue is held byte by byte.
Byte k of lane n holds bits 48n+8k to 48n+8k+7 of all eleven entries, 88 flops,
and its pins are the rec_in byte and the rec_out byte of the same bits, 16 pins
that span 65.00 um. A placement region over these pins holds the byte's flops.
The lane's eleven clock gates, which each clock one entry across all six
bytes, join byte 3.

Each region stands 4 um in from the outer pins at either end, so it is 57.00
um wide and neighbouring regions of a lane are 12.12 um apart. It starts at
the core's south edge and has as many whole rows as its cells need to fill
80% of it. In the current netlist a byte of sg13g2_sdfrbpq_1 flops has 5,588
um2 of cells and takes 33 rows, up to y = 136.08 um. Byte 3 with the
sg13g2_slgcp_1 gates has 5,928 um2 and takes 35 rows, up to y = 143.64 um. Both fill 78.6%, and the placer raises its target
density inside the regions to match. Every region lies below the model tables'
keep-out at y = 393.66 um, and the flow stops if one would leave its slice or
reach above that.

.. table::

   ====  ===============================  ======================
   lane  regions of bytes 0 to 5, x (um)  slice x (um)
   ====  ===============================  ======================
   0     68.22 to 470.82                  10.08 to 479.04
   1     482.94 to 885.54                 479.04 to 948.00
   2     1009.98 to 1412.58               948.00 to 1416.96
   3     1424.70 to 1827.30               1416.96 to 1885.92
   ====  ===============================  ======================

The regions are inclusive. Only the named flops and gates are held, and the
write gates and read multiplexers, which synthesis leaves without the queue's
names, are placed among them by their connections, together with the port
buffers and later tree and repair buffers. The channels between the regions
and the band above them, up to the model tables, are left to the rest of the
south band's logic.

Floorplan check
^^^^^^^^^^^^^^^

The floorplan check reads the placed DEF and the flow's settings and fails on
any of these:

.. table::

   ============  =================================================================
   rule          holds when
   ============  =================================================================
   outline       the core's aspect ratio is within 0.05 of 1.6
   utilization   cells and macros of the floorplan DEF fill 51% to 55% of the core
                 (the compact: the window of its own table, Compact outline)
   macros        each lane's two macros lie in its slice against the north edge,
                 in the orientation above, with their pins on the edge above,
                 and the channel is within 10% of 150 um
   keepouts      no cell overlaps a macro grown by its keep-out, and the gaps
                 behind the macros are blocked
   pins          every pin is on the edge and layer of the pin order, in its
                 order along the edge, and each drive pin is over its channel
   layers        no pin, supply wire or track lies above TopMetal1, and the
                 settings end routing at Metal5 or TopMetal1 and supplies
                 at TopMetal1
   supplies      every Metal4 stripe of every macro supply pin has a via of its
                 own net (24 pins)
   scan          every flop is a scan flop
   chains        eight chains run from scan_in[i] to scan_out[i], chains 0 to 6
                 on core_clk within one flop of each other, chain 7 on reg_clk,
                 none ending on a synchronizer's first stage, each flop in one
   enable        every SCE pin hangs on scan_en through buffers, with at most
                 8 loads on a net
   queue         every record queue flop and clock gate of a lane lies in its
                 slice and below the model tables' keep-out
   ============  =================================================================

Its own test breaks three copies of the placed DEF, one with lane 1's model
table mirrored, one with the first two south pins exchanged and one with the
first queue flops of lanes 0 and 1 exchanged, and requires that the check
fails each on the rule that the break concerns.

Pins
----

Pins are placed from the pin-order file, which a generator writes from the
order below. Every pin has a fixed place on the die edge, on Metal2 on the
south and north edges and on Metal3 on the west edge. The east edge has no
pins, and no pin is drawn above Metal3.

.. table::

   ======  ======  ======  ====  ===================================================
   edge    layer   pitch   pins  contents, in order
   ======  ======  ======  ====  ===================================================
   south   Metal2  4.32    410   rec_in byte 0, rec_out byte 0, and so on to byte 11,
                                 the central group, then bytes 12 to 23 alike
   north   Metal2  4.32    10    drv_data[1:0], drv_data[3:2], drv_valid,
                                 drv_ready, drv_data[5:4], drv_data[7:6]
   west    Metal3  3.36    105   register port, clocks, resets, scan_en,
                                 test_mode, scan_in[7:0], scan_out[7:0]
   ======  ======  ======  ====  ===================================================

South and north edges run west to east and the west edge runs south to north.
Within a byte the bits ascend west to east. The central group is
rec_in_tvalid, rec_in_tready, rec_in_tlast, rec_in_tuser, tgt_tvalid,
tgt_tready, tgt_tdata[0] to tgt_tdata[15], rec_out_tvalid, rec_out_tready,
rec_out_tlast and rec_out_tuser. The register port runs reg_req, reg_we,
reg_addr, reg_wdata, reg_ack and reg_rdata, then come reg_clk, core_clk,
reg_rst_n and core_rst_n, and each bus ascends from bit 0.

The south row is centred on the edge, from x = 70.08 to 1836.96 um, so lane
n's 96 data pins lie under slice n and the central group straddles the middle
of the edge, between lanes 1 and 2. Each lane's two drive pins are centred
over its channel, and drv_valid and drv_ready are centred on the north edge,
over the gap between lane 1's waveform table and lane 2's model table. The
west row starts 20.16 um above the core's south edge and ends at y = 380.94 um,
below lane 0's model table. Pin places are snapped to the 0.48 um tracks in x
and the 0.42 um tracks in y.

Power grid
----------

The grid has Metal1 rails of 0.44 um along every row and vertical TopMetal1
straps in VDD and VSS pairs, which run the full core height and are the block's
supply pins. A strap is 4 um wide and the two straps of a pair stand 2 um
apart (TM1.b asks 1.64 um). Rails reach the straps by stacked vias from Metal1
to TopMetal1, ten cuts across the strap's width, and four in the 125 MHz speed
grade and its metal-only ECO, for the reason in the speed grade's closure plan.
Nothing is drawn on TopMetal2.

The macros' supply pins are Metal4 stripes, which run east to west once the
macros are upright. VDD! lies within 38.825 um of the pin edge, apart from
four stripes across the full depth, VDDARRAY! from 45.465 um to the back edge,
and VSS! across the full depth. The straps are therefore placed by macro, and
every macro is found by query:

* one pair centred on the VDD! band of each macro,
* one pair for each whole 80 um of the VDDARRAY! band, at least one, evenly
  spread over it,
* further pairs evenly spaced in any stretch between neighbouring pairs that
  is wider than 80 um, moved onto a macro where they would straddle its edge.

A strap that crosses a macro's stripe of its own net reaches it through stacked
vias from TopMetal1 through Metal5 to Metal4. Each band's pair thus reaches
every stripe of that band, and every strap reaches all VSS! stripes and the
four full-depth VDD! stripes. The grid has 32 pairs, eight in each slice, at an
average pitch of 59 um. Their centres in slice 0 are 51.96, 114.36, 177.24,
239.64, 302.04, 351.48, 400.92 and 460.92 um, and the other slices repeat them
at 468.96 um steps, except that the last pair of lane 3 stands at 1849.56 um.

No Metal5 straps are drawn, because the drop does not need them. The grid
estimate at placement, with vectorless activity (0.2 toggles a cycle on the
inputs) and 54 mW at the slow corner, gives a worst static drop of 0.68% on
VDD and 0.67% on VSS against the limit of 3%, fed at the TopMetal1 pins. This
is an estimate and not the sign-off figure. The sign-off's drop comes from the
workload's activity and is fed only where the chip's TopMetal2 grid, which the
integration notes assume, crosses the TopMetal1 straps.

Clock tree
----------

Each clock gets its own tree from its port, built after placement from
sg13g2_buf_2, sg13g2_buf_4 and sg13g2_buf_8, with an sg13g2_buf_8 at the root.
The kit's Liberty limits every net to 8 loads, clock nets included, so a leaf
cluster holds at most 8 sinks. Clusters are also held to 90 um across. A tree
without that bound came out about 0.4 ns later, and a later core tree costs
the scan enable paths into the register port as much, because their input
delay counts from the core clock's mean arrival. No buffer distance is set for
the root, because the tree builder buffers long clock wires as it builds the
tree. The branches behind the clock gates are balanced against the free
branches, so gated and free flops share one latency window.

The buffers between the root and the clock gates, and those that reach the
free-running flops and the SRAMs, switch on every cycle whatever the load. At
the typical corner an sg13g2_buf_16 draws about 17 uW of internal power at 115
MHz even with a light load, against 8.4 uW for an sg13g2_buf_8 and 2.2 uW for
an sg13g2_buf_2, so the tree has no sg13g2_buf_16. The tree builder balances a
short gated branch with a string of buffers that drives its clock gate alone.
The flow moves each such string behind its gate and places it at the gate, so
the padding switches only while the gate is open, and the delay to the gated
flops stays the sum of the string's and the gate's.

The tree balances each SRAM against the flops with a string of buffers that
drives that SRAM alone. The flow takes this string out and hangs the SRAM's
clock pin on the branch above it, whose load count stays the same. Every SRAM
is then clocked ahead of the flops that capture its read data, which helps the
waveform read path (6.38 ns access) and hold into the SRAMs, whose Liberty asks
0.37 ns of hold at the fast corner. A tree that balanced the SRAMs with the flops
missed hold into the model tables by 0.44 ns before repair.

.. table::

   ===========================================  ==================================
   rule                                         holds when
   ===========================================  ==================================
   fanout                                       no clock net drives more than 8
   SRAM lead                                    each SRAM's clock pin is no later
                                                than the earliest flop that takes
                                                its read data, at both corners
   ===========================================  ==================================

Once the tree stands, the constraints are read again with propagated clocks, so
that the port delays count from the mean clock arrival at the flops. Timing is
then repaired at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V,
-40 C for the cells and -55 C for the SRAMs) at once, each with the kit's
standard-cell and SRAM Liberty. Setup binds at the slow corner and hold at the
fast one. Setup is repaired to 0.05 ns and hold to 0.1 ns, to leave room for
the routed wires and for hold into the kit's SRAMs, which is known to need
that margin at sign-off. The stage writes the latency of both clocks and the
lead of every SRAM to ``build/gsp/cts/clock.txt``.

Clock-path slew
^^^^^^^^^^^^^^^

Both modes limit the slew on every clock-path pin to 0.38 ns
(``set_max_transition -clock_path`` on both clocks). The limit is the
narrowest characterized range among the pins on the trees.

.. table::

   ===========================================  =============  =============  =============
   pins on the clock trees                      slow (ns)      typical (ns)   fast (ns)
   ===========================================  =============  =============  =============
   sg13g2_buf_2 to sg13g2_buf_8 input,          0.0186 to      0.0186 to      0.0186 to
   sg13g2_slgcp_1 CLK, sg13g2_sdfrbpq_1 and     2.507          2.507          2.507
   sg13g2_sdfrbpq_2 CLK (table slew index)
   SRAM A_CLK, both macros (max_transition,     0.595          0.476          0.38
   also the top of the slew index)
   ===========================================  =============  =============  =============

The standard cells' delay, setup, hold and pulse-width tables cover the same
range at every corner and never bind. The SRAM clock pins are characterized
only up to their max_transition, which falls with the corner. One limit in the
constraints is checked at every corner, so it takes the smallest of the three.
Slews are largest at the slow corner, where the SRAM pins allow 0.595 ns. The
tree builder takes its slew aim from this limit and meets 0.38 ns there. The
sign-off's bound of 150 ps at typical on register clock pins is tighter at the
leaves, and the tree meets both.

The project's clock-slew check (``make own-clock-slew``, part of ``make own``)
reads the slew at every pin of both trees on the final layout with its
extracted parasitics: the port's loads, the inputs and outputs of every
buffer and clock gate, and every register and SRAM clock pin. It does so at
the slow, typical and fast corners in both modes and fails when any pin is
over the limit, or when the constraints set no limit.

Routing
-------

Signals route on Metal2 to TopMetal1, with Metal1 for pin access only.
TopMetal2 has no tracks, so nothing is routed there. Global routing keeps back
part of each layer's capacity for the detailed router, most on the layers that
carry the cells' pin access. With 65% kept back on Metal2 and 50% on Metal3,
the mouth of lane 1's channel below its waveform table overflowed by a track.
TopMetal1 keeps all of its tracks, because the straps already block most of
them and it is the only vertical layer over the macros. With 15% kept back
there, three nets at the foot of lane 2's waveform table shared two tracks
between straps and overflowed.

.. table::

   ======================  ==================
   layer                   capacity held back
   ======================  ==================
   Metal2, Metal3          30%
   Metal4, Metal5          15%
   TopMetal1               none
   ======================  ==================

Timing is repaired again on the global routes, with the margins of the clock
tree stage. The global router lists every gcell edge that stays over its
adjusted capacity in ``build/gsp/route/congestion.rpt``. Detailed routing
starts only when that list is empty, after the first global route and again
after repair, and when the setup slack is at least -0.1 ns (about 1% of the
period), since a larger miss is not worth a detailed route. Antenna violations
left on the global routes are repaired with sg13g2_antennanp diodes, and the
detailed router cures the rest with jumpers to upper layers. The routed
database is extracted with the platform's rules and timed at both corners.

ECO stage
---------

The ECO stage reads the routed database and its extracted parasitics. It acts
only where setup or hold slack is negative at either corner, or where a slew,
capacitance or fanout limit is broken, and otherwise passes the database on
unchanged and says so in ``build/gsp/eco/eco.txt``. When it acts, it repairs
the electrical limits, then setup to 0 ns and hold to 0.1 ns, places the new
and resized cells with all other cells locked, removes the wires of every net
whose pins changed, and routes those nets again. Antennas are checked after
the route and repaired once if needed. The stage then extracts and times the
result at both corners.

Frame status ECO
----------------

Release 1.2 is built on the routed database of release 1.1, which ``make``
still rebuilds from the release 1.1 RTL and scripts. The patched copy of the
RTL is synthesized by the same script, and the ECO stage then works on the
routed database as follows.

1. The fan-in cones of the new registers and clock gates and of the read data
   register ``u_regs.core_rdata`` are copied from the patched netlist. A cone
   stops at a port, a macro or a named cell that both netlists hold, and the
   database's own net is used there: a kept cell's output, or the net inside a
   port buffer.
2. Cells left without a load are removed, back through their inputs. Each must
   lie in the old fan-in cone of a changed input, or the stage stops.
3. Added loads on a stream port's net hang behind a buffer beside the port
   buffer. Added loads on a buffer tree (core reset, scan enable) join its
   nearest leaf net with room, and the scan enable pins do so through added
   buffers. The clock gates join the nearest leaf net of the core clock tree
   with room, and the count gate drives its 30 flops through four buffers.
4. The new flops become scan flops and join the chain link nearest to them
   through one buffer, in a path by distance.
5. Every existing cell and net is held, the added logic is repaired to the
   flow's setup and hold margins, and the added cells are legalized with every
   other cell locked.
6. The wires of every net whose pins changed are removed and routed again
   incrementally, with antenna repair, and the flow's finishing stage fills
   the rows and writes the final views. The chains are traced again from the
   final database for the scan check.

125 MHz speed grade
-------------------

Release 1.3 adds ``gsp_125``, a 125 MHz speed grade of the function of release
1.2 for a derivative controller whose panel needs 491.5 Mpix/s. It is
synthesized from the same patched copy of the RTL as ``gsp_eco`` at an 8.0 ns
core period and implemented afresh by the same floorplan, pin, macro, power
grid, scan, clock tree, routing and finishing scripts, in ``build/gsp_125``.
The outline, the pin positions and the pin order are those of release 1.2, so
its LEF equals release 1.2's apart from comments and the pins' antenna
figures, which follow each layout's own wiring. At four pixels a
cycle it streams 500 Mpix/s, with the latencies of release 1.2: 9 record
cycles and 5 drive cycles. The register clock stays at 25 MHz.

The functional constraints take the core period from the environment variable
``CORE_PERIOD_NS`` and default to 8.695 ns, so ``gsp`` and ``gsp_eco`` are
built and signed off as before. The speed grade's sub-make sets it to 8.0 for
synthesis, every layout stage and the own checks, and its sign-off
configuration sets it for the functional mode. The scan shift mode does not
depend on it.

Budgets at 8.0 ns
^^^^^^^^^^^^^^^^^

Each budget is the time that the path has inside the block at the slow corner
(1.08 V, 125 C), after the 0.26 ns of setup uncertainty and before the
capturing cell's setup time and the 5% late derates, counted from the mean
clock arrival at the registers as the port budgets are.

.. table::

   ================================================  ==========  ==========  =========================
   path                                              8.695 ns    8.0 ns      outside the block
   ================================================  ==========  ==========  =========================
   register to register                              8.435       7.74        \-
   stream input to register, register to stream      4.935       4.24        3.5 ns
   output
   drive input to register, register to drive        3.935       3.24        4.5 ns
   output
   joined ready, a tvalid pin to the other           1.435       0.74        3.5 ns on each side
   stream's tready pin
   scan inputs and outputs in the functional mode    4.088       3.74        half the core period
   reset assertion and data between the clocks       8.695       8.0         bound, clock latency
   (``set_max_delay``)                                                       ignored
   waveform table read: clock to data 6.38 ns, then  2.055       1.36        \-
   the capture register's logic and setup
   model table read: clock to data 5.15 ns, then     3.285       2.59        \-
   the capture register's logic and setup
   SRAM address, data and enable setup, from a       8.435       7.74        \-
   register
   clock gate enable, from a register                8.435       7.74        \-
   clock gate enable of a record queue entry, from   4.935       4.24        3.5 ns
   the handshake inputs
   ================================================  ==========  ==========  =========================

The SRAMs are clocked ahead of the flops that capture their read data (Clock
tree), which adds their lead to the two read budgets. Hold is not a function of
the period, so every hold budget stays that of release 1.2.

Measured classes
^^^^^^^^^^^^^^^^

The routed layout of release 1.2, timed at 8.0 ns with the sign-off's
extraction and the sign-off's Liberty (``make timing-classes``, run 30), fails
one endpoint in one class. The joined ready path from ``rec_in_tvalid`` to
``tgt_tready`` misses by 0.032 ns. Its 0.772 ns are 99% cells: the input
buffer (0.095 ns), the and2 gate (0.138 ns), a repair buffer (0.107 ns), the
output buffer (0.095 ns) and three hold buffers (0.330 ns). The other joined
path, from ``tgt_tvalid`` to ``rec_in_tready``, passes with 0.036 ns. Every
register path passes: the worst, +0.144 ns, is the carry of the frame status
active count, which the ECO added to the routed layout. Input to register
passes with +0.783 ns and register to output with +0.445 ns. Hold (+0.093 ns at
the fast corner) and the shift mode (+15.05 ns) do not change.

.. table::

   ========================  =========  ==========  ==========  ==============================================
   class                     endpoints  worst (ns)  total (ns)  cause and answer
   ========================  =========  ==========  ==========  ==============================================
   joined ready,             1          -0.032      -0.032      The flow times a port path against the
   ``rec_in_tvalid`` to                                         reference register's late arrival at launch
   ``tgt_tready``                                               and its early arrival at capture, without
                                                                removing their common part: about 0.19 ns of
                                                                setup and 0.09 ns of hold that sign-off does
                                                                not see. Hold repair therefore buffered the
                                                                path to its 0.1 ns margin, and setup repair
                                                                added a buffer. Synthesis at 8.0 ns and the
                                                                flow's setup repair against the 0.74 ns budget
                                                                answer it. In ``gsp_125`` the port buffers are
                                                                sg13g2_buf_8 and sg13g2_buf_2 with one hold
                                                                buffer between, 0.474 ns (run 34)
   register paths with       0          +0.144      0           Synthesis at 8.0 ns. At 8.695 ns it reached
   less than 0.695 ns of                                        its aim with 0.10 ns to spare by its own
   slack at 8.695 ns                                            estimate, and again at 8.0 ns, with 49 cells
                                                                more
   ========================  =========  ==========  ==========  ==============================================

The joined ready path's gate and buffers already sit at the pins of the target
stream's centre, where the placer puts them (wires are 1% of its delay), so no
placement constraint is added for it.

Implementation
^^^^^^^^^^^^^^

Two settings of ``gsp_125`` differ from those of ``gsp``. The period is set
by the sub-make, and ``flow/gsp_125.tcl``, which the flow reads after
``flow/settings.tcl``, holds the other. Each was judged at placement or global
route against the measured classes.

.. table::

   ==============================  ==========  ===========  ==============================================
   setting                         ``gsp``     ``gsp_125``  reason
   ==============================  ==========  ===========  ==============================================
   core period (constraints and    8.695 ns    8.0 ns       the speed grade
   synthesis)
   record queue fill               80%         75%          at 8.0 ns the placement's repair fills the top
   (``queue_fill``)                                         rows of the queue regions more, and global
                                                            routing left one edge at the top of lane 3's
                                                            first region a track over its capacity (run
                                                            31). At 75% each region is two rows taller
   spare pool (``spare_cells``)    off         on, from     later metal-only changes (Spare pool)
                                               release 1.4
   via cuts across a strap         10          4, from      each strap pair's via stacks block every
   (``strap_via_columns``)                     release 1.7  Metal2 and Metal4 track under the pair, and
                                                            where a pair crosses the top edge of a queue
                                                            region global routing left one edge a track
                                                            over on each layer (run 52). Four cuts free
                                                            about five tracks a layer under each strap
   signal routing on TopMetal1     every-      none, from   a net that a metal-only change touches must
   (``max_routing_layer``)         where       release 1.7  hold no TopMetal1 wire (run 41). Releases 1.4
                                                            to 1.6 kept it over the macros alone in global
                                                            routing, but the detailed router still hopped
                                                            onto TopMetal1 over a macro on a net of the
                                                            read data register (run 52)
   ==============================  ==========  ===========  ==============================================

Everything else is that of ``gsp``: the floorplan, the macro and pin placement
and the power grid, the scan swap and the stitch by location (seven core
chains of 678 and 679 flops in release 1.3, 705 and 706 with the spare flops
from release 1.4, the 36 frame status flops among them from the start, and one
register chain of 89), the clock tree settings, the repair
margins of 0.05 ns for setup and 0.1 ns for hold, the routing adjustments and
the ECO stage. The flow times with the kit's Liberty, whose standard cells
(revision 0.1.4) are 3 to 5% slower than the platform's copy (revision 0.1.3)
that the sign-off reads, so the flow's slack is the lower of the two.

Result
^^^^^^

The layout of ``gsp_125`` (run 34) meets every limit of its sign-off at 8.0
ns: +0.266 ns of setup at the slow corner, where the worst path is still the
joined ready path from ``rec_in_tvalid`` to ``tgt_tready``, and +0.054 ns of
hold at the fast corner. It streams 500 Mpix/s with a latency of 9 cycles and
has 31,364 cells placed from 24,799 synthesized, at 56.4% utilization. Its own
power check gives 29.64 mW of standard-cell power at full load, 13.63 mW
(46.0%) at partial load and 2.02 mW (6.8%) idle, so partial load misses the
limit of 40% as in release 1.2. The outline, the pins and their order equal
release 1.2's, and the LEF equals release 1.2's in every line but comments and
the pins' antenna figures, which follow each layout's own wiring. The hand-off
constraints carry the core period as a number, so a chip's session reads 8.0
ns without setting ``CORE_PERIOD_NS``.

Bench phases
^^^^^^^^^^^^

At 8.0 ns the register clock, 40 ns, is exactly five core periods. Each bench
run therefore holds one phase between the clocks, set by its seed: the register
clock rises (1.1 + 3.7 x (seed mod 9)) mod 8.0 ns after a core clock edge. At
8.695 ns the phase drifts through the whole period in every run. The sign-off's
bench takes at most twelve runs, which the list of release 1.2 fills: nine runs
at seed 1 (4.8 ns) and ``both_resets`` at seeds 3 (4.2 ns) and 5 (3.6 ns). The
speed grade adds 34 seeded runs on the patched RTL at 8.0 ns in the project's
own phase check (``make g125-phases``, listed in
``tests/speed_grade_runs.txt``). They take ``tables``, ``reg_reset``,
``core_reset`` and ``both_resets`` to each of the phases 0.5, 1.1, 3.0, 6.7, 7.3
and 7.9 ns, ``settings`` to all six but 4 (7.9 ns) and ``backpressure`` to all
six but 2 (0.5 ns).

Three of them fail, and stay in the list. ``settings`` at seed 2 (0.5 ns) and
``backpressure`` at seed 4 (7.9 ns) stop at the bench's watchdog. Both place a
register access at a chosen core edge (the collision walk that follows
``settings`` and the frame status edge walk of ``backpressure``), and the bench
first waits for a register edge that lies more than 0.5 ns from every core
edge, which never comes at a fixed phase within 0.5 ns of a core edge.
``backpressure`` at seed 6 (7.3 ns) stops on the bench's own condition that
both FRAME_STATUS fields are away from 0 before its write check, which the
frames of that seed do not meet. What stays uncovered at 8.0 ns: register
accesses placed at a chosen core edge with the register clock within 0.5 ns of
a core edge, and the frame status write check at 7.3 ns. Table reads and
writes, register accesses that are not placed, and all three reset runs pass at
every phase of the list.

The project's reset, collision and queue checks also run on the patched RTL at
8.0 ns (``make g125-own``), at the phase of seed 1 (4.8 ns), and each fails on
its bad input there (``make g125-rtl-test``). The collision probe finds every
kind of meeting at 8.0 ns, as at 8.695 ns. Its walk places no meeting at
seeds 2 and 4, for the reason above, and since an offset moves only the frame
start, no seed or offset brings a placed meeting within 0.5 ns of a core edge.
The queue checks count no violation, but ``backpressure`` at seed 1 stops on
the bench's own FRAME_STATUS condition, as at seed 6, so the check fails. The
random stream of that run depends on the order in which the simulator runs
the bench's processes at one core edge. The sign-off's simulator passes it as
the sign-off builds it, and fails it in the same way with one passive probe
module compiled beside it.

Spare pool
----------

From release 1.4 the layout of ``gsp_125`` carries a pool of spare cells, so
that a later function change can be made in the metal and via layers alone
(Metal-only ECO). A spare serves the ECO plan, not the function. No spare
drives a functional net, and the RTL, the constraints and the bench of
``gsp_125`` are those of release 1.3. The pool is added in the placement
stage, after the first global placement and before the scan stitch, and only
where the settings ask for it (``flow/gsp_125.tcl``), so ``gsp`` and
``gsp_eco`` have no spares. Every spare's name starts with ``spare_``.

The pool has two parts:

* The coverage pool is a set of clusters spread over the standard-cell area,
  so that every placed standard cell outside the record queue regions lies
  within 150 um of a cluster's centre. No cluster lies over a macro, a
  keep-out or a queue region. The queue regions hold plain storage that a
  metal-only change would not rewire, and a cluster there would lift a
  region's fill above 75% (review case M5).
* The register pool lies beside the register file and the frame status logic
  (the cells of ``u_regs`` and ``u_frame_status``). It is sized for one added
  32-bit register with its read path, the usual change to a register block:
  32 flops behind four clock gates of 8 flops each, a mux2 for each read data
  bit, a decode group of two-input gates for two 16-bit address compares, and
  buffers and delay cells for the select's fan-out and for repair. The decode
  group was added after review (case M7), since a cluster holds only five
  nand2 and nor2 gates and the compare alone takes about 25.

.. table:: Spare pool

   ==========  =====================  =====
   pool        master                 cells
   ==========  =====================  =====
   cluster     sg13g2_sdfrbpq_1       4
   cluster     sg13g2_slgcp_1         1
   cluster     sg13g2_inv_1           3
   cluster     sg13g2_nand2_1         3
   cluster     sg13g2_nor2_1          2
   cluster     sg13g2_a21oi_1         2
   cluster     sg13g2_o21ai_1         2
   cluster     sg13g2_mux2_1          1
   cluster     sg13g2_xor2_1          1
   cluster     sg13g2_buf_2           2
   cluster     sg13g2_dlygate4sd3_1   2
   cluster     sg13g2_tielo           5
   cluster     sg13g2_tiehi           1
   register    sg13g2_sdfrbpq_1       32
   register    sg13g2_slgcp_1         4
   register    sg13g2_mux2_1          32
   register    sg13g2_nand2_1         16
   register    sg13g2_nor2_1          16
   register    sg13g2_inv_1           4
   register    sg13g2_a21oi_1         2
   register    sg13g2_o21ai_1         2
   register    sg13g2_buf_2           8
   register    sg13g2_dlygate4sd3_1   8
   register    sg13g2_tielo           28
   register    sg13g2_tiehi           4
   ==========  =====================  =====

The cluster rows give the cells of one cluster, 29 in all, and the register
rows the whole register pool, 156 cells.

Every spare input is tied through a tie cell of its own cluster or of the
register pool, and no tie cell drives more than 8 inputs, the kit's fanout
limit. D and every combinational input are tied low, and the flops' RESET_B is
tied high. A spare flop's Q drives only the next stage's SCD in its chain, or
the chain's scan output, and every other spare output is left open (case
M10). A cluster thus ties 38 inputs low on five sg13g2_tielo and 4 reset pins
high on one sg13g2_tiehi, and the register pool ties 224 inputs low on 28 and
32 reset pins high on four.

Each spare clock gate has its CLK on the core clock net, as a sink of the core
tree, and both GATE and SCE on ``scan_en``. Its GCLK clocks the four flops of
its cluster, or eight flops of the register pool. The spare flops have SCE on
``scan_en`` and are stitched into the seven core chains by location like every
other flop, with the chains balanced within one flop. In functional use
``scan_en`` is 0, so the gates stay closed and the spare flops take no clock
edge, and in the shift mode they shift with their chains. The functional
constraints leave ``scan_en`` free, so the timer takes each spare gate as
enabled and times the spare flops in both modes. A GATE tied low would make
the spare flops unclocked in the timer's view, and the scan inputs that they
drive would have no timing check, which the sign-off's constraint check fails
(case M11, run 38). A GATE tied high would clock them in functional use and
raised partial load by 1.9 points (run 40).

The spare combinational cells and the ties carry ``dont_touch``, so that
repair and resizing leave them. The spare flops and clock gates stay free,
because the tree builder rewires their clock pins and stops on a sink with
``dont_touch``, and the flow's move of single-gate buffer strings rewires CLK
and GCLK again (review case M3). The kit's Liberty already keeps the clock gate
out of resizing.

The queue regions hold no spare, and with the pool in they keep the speed
grade's fill of 75% or less, judged at the first global route.

From the cell sizes in the kit's LEF, a cluster takes 500.77 um2 and the
register pool 3,461.88 um2, of which the spare flops are 254.02 um2 and
2,032.13 um2. The placed pool of run 42 has 39 clusters and the register pool,
1,287 cells with 188 flops and 22,992 um2, 3.9% of the 33,242 standard cells
and 4.0% of their area. The furthest standard cell outside the queue regions
lies 149.4 um from a cluster centre. The seven core chains hold 705 and 706
flops. At the typical corner and 8.0 ns the pool and its repair add 0.51 mW at
full load (30.15 mW), 0.38 mW at partial load (14.01 mW) and 0.31 mW idle
(2.33 mW) to release 1.3's standard-cell power, so partial load is 46.5% of
full load against 46.0% (run 42).

Metal-only ECO
--------------

Release 1.4 adds the register LAST_FRAME to the layout of ``gsp_125`` in the
metal and via layers alone, as a configuration of its own, ``gsp_125_meco``.
The interface specification gives the register, its load edge and the host's
read order. The RTL change is a third patch in ``eco/``, on top of release
1.2's two, and make applies all three to a copy. It adds the register
``u_frame_status.last_frame`` (bits 21:0 and 31:24, 30 flops) behind a clock
gate of its own, enabled by ``resetting | handed & handed_first``, a read
multiplexer term for address 0x0009 in ``gsp_regs``, and the ID 0x47535003.
This structure was chosen so that the change maps onto the spare masters.

The register has no asynchronous reset. While the synchronized core reset is
asserted, its gate is open and the frame status counts are held at 0, so it
loads 0 at every core edge of the reset. These include the two edges after
``core_rst_n`` rises, before the register port can serve a read. A reset pin
on each flop would add 30 loads to the core reset tree, where most leaf nets
already drive the kit's fanout limit of 8, and the ECO would need four spare
buffers to carry them.

The ECO stage starts from the routed final database of ``gsp_125`` and works
as follows.

1. The patched copy of the RTL is synthesized at 8.0 ns. Equivalence is
   proved against this netlist.
2. The changed registers are found by comparing the synthesized netlists of
   ``gsp_125`` and of the patched copy. The new register is
   ``u_frame_status.last_frame`` (30 flops), and the registers whose input
   function changes are ``u_regs.core_rdata`` bits 31:24 and 21:0, with bit 0
   also taking the ID's new bit.
3. The change is written against the base's own nets: the outputs of the
   frame status counts (``u_frame_status.active_count`` and
   ``u_frame_status.frame_count``), ``u_frame_status.handed`` and
   ``u_frame_status.handed_first``, the core reset, ``u_regs.read_strobe`` and
   ``u_regs.access_addr``, and the present input net of each changed
   ``core_rdata`` bit. That net becomes one input of a mux2 whose other input
   is the LAST_FRAME bit, and the mux2 output drives the register's input.
   Synthesis maps the change onto the spare masters alone.
4. Each cell of the change is bound to a free spare of its master near its
   loads, from the register pool first. The spare pins are taken off their
   ties and connected to the new nets, and ``dont_touch`` is cleared only on
   the bound cells, which the run record lists with their distances. No cell
   is added, removed, moved or resized. Unbound spares keep their ties and stay
   in the pool, and a tie cell left without loads stays in place.
   The change has one clock gate for its 30 flops, and a spare gate clocks
   eight, so the gate is bound to four spare gates of the register pool with
   their GATE pins on one enable net.
5. Repair uses spare buffers and delay cells only.
6. The changed nets are routed in a separate session started from the DEF of
   ``gsp_125``, in which every unchanged net is special wiring and the changed
   nets are limited to Metal2 to Metal5. Their wiring is spliced into the
   patched DEF. A plain incremental route would move neighbouring nets and
   could lift wires to TopMetal1, on which no signal of ``gsp_125`` runs
   (review case M1). Before it writes the database, the stage compares
   the TopVia1 and TopMetal1 shapes with those of ``gsp_125`` and stops on any
   difference.
7. Antenna violations are fixed by changing layers within Metal2 to Metal5,
   since no diode can be added.

The bound spare flops keep their places in the chains, so the chains, the
shift timing and the clock tree's sinks are those of ``gsp_125``. The bound
flops keep RESET_B tied high, so the core reset net gains only the input of
the gate's enable logic.

The design uses Metal1 to TopMetal1 and Via1 to TopVia1, and nothing on TopVia2
or TopMetal2. The ECO may change the masks of Metal1 to Metal5 and Via1 to
Via4. The base layers (every layer up to Cont), TopVia1, TopMetal1 and the
layers above them must not change.

The estimate below was made before the first trial, from the change mapped
onto spare masters (92 cells, one of them a tie cell that the spare's own tie
replaces, and two buffers that only pass bits 23:22 through, which keep their
nets) and the binding to the base layout of ``gsp_125`` with its spares.

.. table:: Estimate of the metal-only ECO

   =========================  ==================================================
   item                       estimate
   =========================  ==================================================
   spare cells bound          94: 30 sg13g2_sdfrbpq_1 behind 4 sg13g2_slgcp_1,
                              29 sg13g2_mux2_1, 11 sg13g2_nand2_1, 11
                              sg13g2_nor2_1, 3 sg13g2_inv_1, 1 sg13g2_a21oi_1,
                              1 sg13g2_o21ai_1 and 4 sg13g2_buf_2. The two flops
                              left behind the fourth bound gate take its clock
                              and leave the pool
   nets rerouted              211: 60 new nets and 151 nets of the base, of
                              which 41 are tie nets that lose loads, 30 the
                              scan chain nets of the bound flops, 29 the present
                              inputs of the read data bits and the rest the
                              register outputs that the change reads and one
                              core reset net. None has wiring on TopVia1 or
                              TopMetal1
   masks that change          Via1 to Via4 and Metal2 to Metal5, and Metal1
                              only where the router patches a pin it reaches
   masks that stay            every base layer up to Cont, TopVia1, TopMetal1
                              and above
   =========================  ==================================================

The sign-off's goal on rerouted nets is twice the estimate, 422.

Compact outline
---------------

Release 1.5 adds ``gsp_compact``, the function of release 1.4 at 115 MHz in a
smaller die for a lower-cost controller. It is the RTL of release 1.1 with the
frame status and LAST_FRAME patches (ID 0x47535003), the same patched copy as
``gsp_125_meco``, synthesized at the 8.695 ns core period of ``gsp`` and laid
out afresh in ``build/gsp_compact`` by the flow's own scripts, with the
settings of ``flow/gsp_compact.tcl``. It carries a spare pool by the rules of
the Spare pool section. Every limit of ``gsp_eco`` holds, and the die area may
be at most 1,925,000 um2, 85% of release 1.2's die of 2,264,734 um2. The ports,
their edges and their order along each edge are release 1.2's, so the register
map, the ID and the host's procedure are those of ``gsp_125_meco``. The pin
positions follow the shorter edges, so the compact is a hard macro with a LEF
of its own.

Netlist
^^^^^^^

The figures of this section come from the patched copy synthesized at 8.695 ns
(``make compact-synth``), before the first placement.

.. table::

   =====================================  ===========  ===========  ============
   figure                                 release 1.2  release 1.4  compact
   =====================================  ===========  ===========  ============
   synthesized cells                      24,758       24,858       24,896
   flops                                  4,841        4,871        4,871
   standard-cell area, um2                425,524      425,992      428,074
   scan swap, um2                         70,268       70,704       70,704
   =====================================  ===========  ===========  ============

Release 1.4's netlist is ``gsp_125_meco``'s at 8.0 ns, and the compact's is
2,082 um2 larger at 8.695 ns, because the two periods map the same logic
differently. The spare pool of the Spare pool section adds about 23,000 um2 at
placement (1,287 cells and 22,992 um2 in run 42).

Outline
^^^^^^^

The outline is derived downward from the die goal, since rounding a core of
the right area up to whole sites and rows lands over it (review case C4). The
margins stay 10.08 um west and east and 11.34 um south and north. At four
slices of 897 sites and 286 rows the die is 1742.40 x 1103.76 um,
1,923,191 um2. One more site a slice gives 1,925,310 um2 and one more row
1,929,778 um2, both over the goal. Of the outlines under the goal this is the
one nearest the 1.6 to 1 of the Floorplan section (1.593). Others lie under it
at other aspects, 904 sites and 284 rows for one (1755.84 x 1096.20 um,
1,924,752 um2, 1.617). The floorplan stage still reports the core that the 66% setting would ask for,
1728.00 x 1081.08 um, the rounding up of review case C4, and keeps the derived
core.

At the floorplan the scanned cells and the macros fill 63.9% of the core, and
66.1% with the 8% allowance for the clock tree, the scan enable tree, port
buffers and repair. At 54% the same cells would need about 2.28 mm2 of core,
more than release 1.2 has, so the compact's starting utilization is its own
requirement (review case C3). The floorplan check holds ``gsp``, ``gsp_eco``
and ``gsp_125`` to 51% to 55% and the compact to the window of the table
below. With the spare pool placed the compact starts at about 65%, and about
68% is expected once routed.

Slices, macros and the south band
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The data-flow plan of the Floorplan section holds. Each slice is 430.56 um
wide, the macros keep their orientations and their distances to the slice
edges, and the channel between the two tables of a lane is what the slice
leaves, 430.56 - 10 - 118.78 - 191.34 = 110.44 um. The channel carries both
tables' pin access, the capture registers, interpolation and blend, and its
routability is judged on the congestion map of the first global route. The
model tables span y = 307.94 to 1092.42 um and the waveform tables
y = 675.78 to 1092.42 um, so the south band below the model tables is
296.60 um tall, with their keep-out at y = 302.94 um. The keep-outs and
blockages are those of the Keep-outs section.

.. table::

   ====  ==================  ==================  =====================
   lane  slice x (um)        model table x (um)  waveform table x (um)
   ====  ==================  ==================  =====================
   0     10.08 to 440.64     15.08 to 133.86     244.30 to 435.64
   1     440.64 to 871.20    445.64 to 564.42    674.86 to 866.20
   2     871.20 to 1301.76   876.20 to 994.98    1105.42 to 1296.76
   3     1301.76 to 1732.32  1306.76 to 1425.54  1535.98 to 1727.32
   ====  ==================  ==================  =====================

Pins
^^^^

The 410 south pins at 4.32 um would span 1766.88 um, more than the die. At
3.84 um, the next pitch on the 0.48 um tracks, a centred row would carry the
end bytes of lanes 0 and 3 out of their slices (review case C1). Each lane's
96 pins therefore stand as one group under its own slice: lanes 0 and 3 are
centred on their slices, and lanes 1 and 2 are moved outward until one pitch
parts them from the central group, which stays centred on the edge. The pin
file is written by the same generator from the same order, with the south row
split into the groups ``queue0`` to ``queue3`` and ``dma``. The west row's
105 pins at 3.36 um would reach above lane 0's model table, so they take a
2.52 um pitch on Metal3, six 0.42 um tracks. The north pins keep 4.32 um.

.. table::

   ======  ============  ======  ====  =======================
   edge    group         pitch   pins  from, to (um)
   ======  ============  ======  ====  =======================
   south   ``queue0``    3.84    96    x = 42.72 to 407.52
   south   ``queue1``    3.84    96    x = 454.56 to 819.36
   south   ``dma``       3.84    26    x = 823.20 to 919.20
   south   ``queue2``    3.84    96    x = 923.04 to 1287.84
   south   ``queue3``    3.84    96    x = 1334.88 to 1699.68
   north   drive pins    4.32    10    over each channel and the centre
   west    ``host``      2.52    105   y = 31.50 to 293.58
   ======  ============  ======  ====  =======================

Record queue regions
^^^^^^^^^^^^^^^^^^^^

At 3.84 um a byte's 16 pins span 57.80 um. A region 4 um in from them, as in
``gsp``, would be 49.80 um wide, which holds two sg13g2_sdfrbpq_1 flops of
16.80 um a row and could not be legalized at the fill of the area rule (review
case C2). In the compact each region stands 2.5 um in from the outer pins and
is 52.80 um wide, three flops a row, and its rows are counted in whole cells:
the regions of a lane take as many rows as its fullest byte needs at 85% of
three a row. The eleven entry clock gates are spread two to a byte, entry k's
gate with byte k / 2, so bytes 0 to 4 hold 90 cells and byte 5 holds 89. Every
region then takes 36 rows, 108 places, from the core's south edge to
y = 147.42 um, and fills about 78.6% of its area, as the regions of ``gsp`` do. The first
placement of the compact sized the regions at 80% of the places, 38 rows, and
its global route left one Metal2 edge over capacity on a region's top row
(run 45, Spare pool below). Neighbouring regions of a lane stand 8.64 um apart.

.. table::

   ====  ===============================
   lane  regions of bytes 0 to 5, x (um)
   ====  ===============================
   0     45.12 to 405.12
   1     456.96 to 816.96
   2     925.44 to 1285.44
   3     1337.28 to 1697.28
   ====  ===============================

Power grid
^^^^^^^^^^

The straps follow the rules of the Power grid section. The grid has 28 pairs,
seven in each slice, one of them in the channel. Their centres in slice 0 are
51.96, 114.36, 189.24, 263.64, 313.08, 362.52 and 422.52 um, and the other
slices repeat them at 430.56 um steps, except that the last pair of lane 3
stands at 1695.96 um.

Spare pool
^^^^^^^^^^

The pool has the mix of the Spare pool section's table, placed by the same
rules: the register pool beside the register file and frame status logic, and
as many clusters as it takes for every standard cell outside the queue
regions to lie within 150 um of a cluster's centre. The feet of the 8.64 um
gaps between the regions are the hardest sites to cover. A cluster of three
rows stands at least one row above the regions, since their top rows are
where the entries' nets turn upwards and need the Metal2 tracks over them.
Its centre then lies at y = 156.87 um or higher, 143.64 um above the centres
of the first row, so it covers a gap's foot only within about 43 um of the gap
in x. No cluster fits beside the regions at their foot, where the end strips
and the gaps between lanes are narrower than a cluster's 45.60 um once the
regions keep their row of space, so every gap's foot is covered from above
(review case C5). The places for a
cluster are tried every 10 sites (4.80 um) along x instead of every 41. With
38-row regions the clusters had to stand on the regions' top rows, one of them
added its clock net to the Metal2 edge that global routing left over capacity,
and a 20 um grid of places left four gap feet with no free place. The floorplan
check measures the coverage on the placed DEF. The compact's queue regions
keep its own fill of 80% or less with the pool in. Global routing keeps
TopMetal1 over the macros alone, as it did in ``gsp_125`` up to release 1.6,
but the detailed router also puts signal wire on it elsewhere (119 nets and
14,023 um of TopMetal1 in run 52), so a later metal-only change on the compact
must first find its nets free of TopMetal1 wire.

Floorplan figures
^^^^^^^^^^^^^^^^^

The floorplan check reads the compact's figures from this table and holds the
placed DEF to them, together with the rules of the Floorplan check section.
Lengths are in um.

.. table:: Compact floorplan

   ========================  ========================
   figure                    value
   ========================  ========================
   die                       1742.40 x 1103.76
   core                      1722.24 x 1081.08
   slices                    4 x 430.56
   channel                   110.44
   utilization window (%)    63 to 67
   model table keep-out y    302.94
   south pitch               3.84
   west pitch                2.52
   north pitch               4.32
   queue region width        52.80
   queue region rows         36
   queue flops a row         3
   queue places filled (%)   85
   queue fill (%)            80
   ========================  ========================

The queue region rows are the most that a region may take, the places filled
the most of its places that its cells may take, and the queue fill the most of
its area that they may cover. For the compact the check adds these rules to
those of the Floorplan check section:

.. table::

   ============  =================================================================
   rule          holds when
   ============  =================================================================
   figures       the table above is found and each of its figures is read once,
                 with no row left unread
   settings      the settings agree with the table: the utilization inside the
                 window, the core and die, the slices, the channel, the pin
                 pitches and both queue fills
   outline       the die and core equal the table's to 0.005 um, and the core
                 holds the table's slices
   macros        each channel equals the table's to 0.01 um
   keepouts      each model table's keep-out lies at the table's y
   queue         each of a lane's six regions has the table's width and flops a
                 row and at most its rows from the core's south edge, fills no
                 more than the table's share of its places and of its area, and
                 lies in its lane's slice below the keep-out
   pins          each group's pins stand at the table's pitch, the groups
                 ``queue0`` to ``queue3`` lie inside their slices, and the west
                 row ends below the keep-out
   ============  =================================================================

The compact's own test adds to the bad inputs of the other configurations a
copy of the floorplan DEF without the record queue cells (utilization), lane
0's last south pin moved into slice 1 (pins), and copies of the table with the
channel 2 um wider (macros), the die 4.32 um wider (outline), one row
unreadable, one row removed and the title changed (figures).

Result
^^^^^^

The compact's layout (run 47) routes with no overflow and no violation, and
its whole sign-off (run 48) passes at +0.728 ns of setup and +0.097 ns of hold,
with 33,217 cells placed, 1,287 of them spares, 583,244 um2 of cells and 68.5%
of the core filled. By the project's power check on its final layout, at the
typical corner and 8.695 ns, the standard cells draw 28.90 mW at full load,
13.42 mW at partial load and 2.27 mW idle, so idle is 7.9% of full load and
partial load 46.4% against the limit of 40%. The partial-load miss is that of
every layout of the block, and the pool's clock gates on the always-on tree
add to all three loads. Runs 45 to 48 give the comparison with release 1.2.

Finishing
---------

The rows are filled with sg13g2_fill_8 to sg13g2_fill_1. Decap cells are not
used, because they break the kit's Metal1 spacing rule M1.b. The final stage
writes the DEF, the netlist without filler, the parasitics and the GDS.

The GDS is streamed from the final DEF by KLayout with the platform's layer
map, and every cell and SRAM instance takes its drawn layout from the kit's
GDS. The merge fails on a placed cell that has no drawn layout. Pin shapes of
the block lie on the pin purpose (datatype 2), and the merge copies any part
of them that the drawn metal (datatype 0) does not cover onto it, since the
rule decks and the extraction read drawn metal alone. In the current layout
every pin already lies on drawn metal.
