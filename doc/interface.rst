TINIAN-GSP interface specification
==================================

The block has three streams toward the frame-buffer DMA on its south edge, a
drive-code link on its north edge, and a register port, clocks, resets and
scan on its west edge. All stream and drive signals are synchronous to
``core_clk`` and the register port to ``reg_clk``. The function behind the
ports is given in the specification.

Ports
-----

.. table::

   =================  ===  =====  ========  ==============================================
   port               dir  width  clock     use
   =================  ===  =====  ========  ==============================================
   core_clk           in   1      none      core clock, 115 MHz (125 MHz in ``gsp_125``)
   core_rst_n         in   1      async     core reset, active low
   reg_clk            in   1      none      register port clock, 25 MHz
   reg_rst_n          in   1      async     register port reset, active low
   rec_in_tvalid      in   1      core_clk  record beat valid
   rec_in_tready      out  1      core_clk  record beat accepted
   rec_in_tdata       in   192    core_clk  four records, lane n at 48n+47:48n
   rec_in_tlast       in   1      core_clk  last beat of a line
   rec_in_tuser       in   1      core_clk  first beat of a frame
   tgt_tvalid         in   1      core_clk  target beat valid
   tgt_tready         out  1      core_clk  target beat accepted
   tgt_tdata          in   16     core_clk  four target grays, lane n at 4n+3:4n
   rec_out_tvalid     out  1      core_clk  updated record beat valid
   rec_out_tready     in   1      core_clk  updated record beat taken
   rec_out_tdata      out  192    core_clk  four updated records
   rec_out_tlast      out  1      core_clk  rec_in_tlast of the beat
   rec_out_tuser      out  1      core_clk  rec_in_tuser of the beat
   drv_valid          out  1      core_clk  drive word valid
   drv_ready          in   1      core_clk  drive word taken
   drv_data           out  8      core_clk  four drive codes, lane n at 2n+1:2n
   reg_req            in   1      reg_clk   request level
   reg_we             in   1      reg_clk   1 for a write
   reg_addr           in   16     reg_clk   word address
   reg_wdata          in   32     reg_clk   write data
   reg_ack            out  1      reg_clk   acknowledge level
   reg_rdata          out  32     reg_clk   read data, valid while reg_ack is 1
   scan_en            in   1      none      scan shift enable
   test_mode          in   1      none      test mode, 0 in functional use
   scan_in            in   8      core_clk  scan chain inputs (chain 7 on reg_clk)
   scan_out           out  8      core_clk  scan chain outputs (chain 7 on reg_clk)
   =================  ===  =====  ========  ==============================================

Streams
-------

The three streams follow AXI4-Stream. A record beat and a target beat are
accepted together, at an edge where ``rec_in_tvalid``, ``tgt_tvalid`` and the
block's space flag are all 1. ``rec_in_tready`` is the space flag ANDed with
``tgt_tvalid``, and ``tgt_tready`` the space flag ANDed with
``rec_in_tvalid``, so a source sees ready only while the other stream is
valid. The target stream has no framing of its own and carries the same
pixels, beat for beat.

Each accepted beat gives exactly one output record beat and one drive word, in
order. The record beat carries the input beat's ``tlast`` and ``tuser``. The
first output record beat of an accepted beat completes its handshake no
earlier than nine core cycles after the acceptance, exactly nine when
``rec_out_tready`` and ``drv_ready`` stay 1 and no table access's bubble is
inserted while the beat waits in the input slice, and ten for a beat held back
by a bubble. The drive word completes its handshake no earlier than five core
cycles after the acceptance, and exactly five under the same condition. With
both outputs ready the block accepts a beat every cycle, apart from one beat
slot for each table access.

The two outputs are independent streams. When either output stalls, the whole
pipeline stops once that output's slice holds two words, so a stall on
``drv_ready`` also stops records, and the other way round. Valid never falls
without a handshake, and data never changes while valid is 1 and ready is 0.

Register port
-------------

Every access is a four-phase handshake on ``reg_clk``:

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata``, and holds them until it sees ``reg_ack`` at 1.
2. The block raises ``reg_ack`` once the access is done. For a read,
   ``reg_rdata`` holds the data while ``reg_ack`` is 1.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host must see ``reg_ack`` at 0 before it
   raises the next request.

At 115 MHz a register access takes 5 or 6 ``reg_clk`` cycles from request to
acknowledge when the port was idle, depending on the phase of the two clocks,
and 6 or 7 back to back for the reason given below. A table access takes two
core cycles more for a waveform word and four for a model half, plus the wait
for its bubble, which is at most a few core cycles unless the outputs stall.
Without a wait both kinds take the 6 and 7 cycles of the table below. Every
access, table writes included, is self-contained and has no side effect beyond
its written value, so an access carried out twice leaves the same state.

A table access takes its bubble at the first core edge at which the pipeline
advances, and the pipeline advances at every edge at which neither output slice
holds two words. With the input idle and both outputs empty (``rec_out_tvalid``
and ``drv_valid`` at 0) a table access therefore never waits. While an output
stalls with its slice full, no bubble is taken and the access waits until the
stall ends, however long that is.

The whole four-phase period counts from one request to the next. For a host
that raises ``reg_req`` just after the ``reg_clk`` edge at which it sees
``reg_ack`` at 0, and lowers it just after the edge at which it sees
``reg_ack`` at 1, a table access with no traffic takes the cycles below at
115 MHz, waveform words and model halves alike. The port accepts a request
only once the core's acknowledge of the previous access has fallen through its
synchronizer, one edge after ``reg_ack`` falls, so back to back each access
waits one cycle more than an isolated one. The memory test of the integration
notes measures these figures on every access, and every access of run 50 took
them.

.. table::

   ===========================  =================  =========================
   access                       request to         request to next request
                                acknowledge        (``reg_clk`` cycles)
                                (``reg_clk``
                                cycles)
   ===========================  =================  =========================
   first after an idle port     6                  8
   back to back                 7                  9 (0.36 us at 25 MHz)
   ===========================  =================  =========================

A register write takes effect at the fourth ``core_clk`` edge after the first
``core_clk`` edge that samples the port's request, which rises at the
``reg_clk`` edge at which the port accepts the request (the edge after
``reg_req`` rises, or one later back to back). That core edge and the next
carry the request through its synchronizer, the third copies address and
data, the fourth decodes the access, and the fifth writes the register. A
register read samples the register at the same fifth edge. Because the clocks
are unrelated, the edge that first samples the request can move by one edge
either way from one access to the next.

Register map
------------

Addresses are word addresses. Bits not listed read 0 and are ignored on
write. An unmapped address is acknowledged, ignores a write and reads 0.

.. table::

   =============  ============  ======  =========================================
   address        name          access  contents
   =============  ============  ======  =========================================
   0x0000         ID            R       0x47535003 in ``gsp_125_meco`` from
                                        release 1.4 and in ``gsp_compact`` from
                                        release 1.5, 0x47535002 in ``gsp_eco``
                                        and ``gsp_125`` (from release 1.2),
                                        0x47535001 in ``gsp`` and before
                                        release 1.2
   0x0001         COMMIT        RW      bit 0: commit pending. Writing 1 sets it
                                        and writing 0 clears it
   0x0002         CONTROL       RW      bit 0 arm, bit 1 force (staging)
   0x0003         REGION_X      RW      11:0 x_first, 27:16 x_last (staging)
   0x0004         REGION_Y      RW      11:0 y_first, 27:16 y_last (staging)
   0x0005         WEIGHT        RW      7:0 temperature weight w (staging)
   0x0006         LEAK          RW      7:0 leak coefficient k (staging)
   0x0007         STEP          RW      signed steps: 7:0 hold, 15:8 +15 V,
                                        23:16 -15 V, 31:24 end (staging)
   0x0008         FRAME_STATUS  R       21:0 active records of the frame, 31:24
                                        frame number (from release 1.2)
   0x0009         LAST_FRAME    R       FRAME_STATUS as it stood before the
                                        last frame start (from release 1.4, in
                                        ``gsp_125_meco`` and ``gsp_compact``)
   0x1000-0x17FF  WAVE          RW      waveform table. Bits 8:0 are the word.
                                        Bits 10:9 name the lane of a read and
                                        are ignored by a write, which goes to
                                        all lanes
   0x2000-0x27FF  MODEL         RW      model table. Bits 8:1 are the word and
                                        bit 0 the half (0 for bits 31:0, band 0;
                                        1 for bits 63:32, band 1). Bits 10:9
                                        name the lane of a read and are ignored
                                        by a write, which goes to all lanes
   =============  ============  ======  =========================================

Staging registers read back their staged values, not the frame set. A write to
any staging register (CONTROL to STEP) clears commit. All registers are 0
after a core reset. Tables keep their contents through both resets.

FRAME_STATUS is read-only, and a write to it is acknowledged and ignored. It
counts the output record beats handed out, that is the beats of an edge where
``rec_out_tvalid`` and ``rec_out_tready`` are both 1.

.. table::

   =====  ============  ===========================================================
   bits   field         contents
   =====  ============  ===========================================================
   21:0   active        records with the active flag A (bit 39 of a record) at 1 in
                        the beats handed out since the last beat handed out with
                        ``rec_out_tuser`` at 1, that beat included. It holds at
                        0x3FFFFF once it gets there
   23:22                read 0
   31:24  frame         beats handed out with ``rec_out_tuser`` at 1 since the core
                        reset, modulo 256
   =====  ============  ===========================================================

A beat handed out with ``rec_out_tuser`` at 1 loads the active field with its
own count of active records, from 0 to 4, and adds one to the frame field. Any
other beat handed out adds its count to the active field. Before the first such
beat after a core reset, the active field counts from 0.

The handshake is registered before it is counted. A beat handed out at one
edge is added to FRAME_STATUS at the next edge, so a read sees it from the
second edge after its handshake on. A read samples the register at the edge at
which a write to a register would take effect, and the value read counts every
beat handed out at least two edges before that edge and no later one.

The host reads FRAME_STATUS once its DMA reports a frame written back, and
compares the frame field with the number of frames that it has streamed since
the core reset. Where they agree, the active field gives the active records of
that frame, and 0 means that every pixel's update has ended. Where the next
frame's first beat has already been handed out, the frame field is one higher
and the active field holds only the part of the next frame handed out so far,
so the count of the frame just written back is lost. A host that needs the
count of every frame therefore starts the next frame only after its read.

LAST_FRAME is read-only, and a write to it is acknowledged and ignored. It has
the fields of FRAME_STATUS, and bits 23:22 read 0. In ``gsp``, ``gsp_eco`` and
``gsp_125`` the address 0x0009 is unmapped and reads 0.

LAST_FRAME loads at the edge at which a beat handed out with ``rec_out_tuser``
at 1 restarts FRAME_STATUS, which is the edge after that beat's handshake. At
this load edge it takes the value that FRAME_STATUS held before the edge. When
frame N + 1's first beat is handed out, LAST_FRAME therefore takes frame
number N with frame N's whole active count, and it keeps them until frame
N + 2's first beat is handed out. A read sampled at the load edge returns the
values from before the edge, so FRAME_STATUS reads frame N with its whole
count and LAST_FRAME reads frame N - 1. A core reset clears LAST_FRAME, and a
register-port reset alone leaves it.

With LAST_FRAME the host need not hold the next frame back. Once its DMA
reports frame N written back, the host reads FRAME_STATUS first. Where the
frame field equals N, the number of frames that the host has seen written back
modulo 256, the active field is frame N's whole count. Where it is one ahead,
frame N + 1 has started, and the host then reads LAST_FRAME, whose frame field
is N and whose active field is frame N's whole count. A frame field of N + 1
in LAST_FRAME means that frame N + 2 has started too, and frame N's count is
lost, as it is for any other value of either frame field. The reads must come
in this order. Reading LAST_FRAME first loses frame N's count when frame N + 1
starts between the two reads, because LAST_FRAME then returns frame N - 1 and
FRAME_STATUS only the started part of frame N + 1.

The host reads ID once after each core reset and uses LAST_FRAME only where
ID is 0x47535003. Every configuration has the same ports and register map
apart from these two registers, and on the others
0x0009 reads 0, whose frame field equals N whenever N is a multiple of 256
(case M8).

Order where requests meet
-------------------------

.. table::

   ===============================================  =========================================================
   case                                             outcome
   ===============================================  =========================================================
   table access against pixel reads                 The access takes a bubble. Beats accepted before the bubble
                                                    read the old word and beats after it the new word
   table read while the outputs stall               An issued read completes with the addressed word, and one
                                                    that waits for its bubble completes after the stall.
                                                    Pixels in the pipeline are unchanged
   frame start against a staging write at one edge  The frame takes the staged set from before the write, and
                                                    the write clears commit
   frame start against a COMMIT write at one edge   The frame start acts first, then the write sets or clears
                                                    commit for the next frame start
   staging write after COMMIT before a frame start  Commit is cleared and the frame keeps the old set with arm
                                                    and force 0
   both outputs stall in one cycle                  The pipeline stops once either slice holds two words and
                                                    resumes when both hold at most one
   ``rec_out_tready`` and ``drv_ready`` order       Free. Each output's words keep the order of the input beats
   FRAME_STATUS read at the edge where a beat is    The read returns the value without that beat. The edge is
   counted                                          the one after the beat's handshake
   FRAME_STATUS read at the edge where a beat with  The read returns the previous frame, with its whole active
   ``rec_out_tuser`` at 1 restarts the count        count and its frame number
   FRAME_STATUS read during an output stall         The read returns the beats handed out before the stall. The
                                                    stalled beat counts only once it is handed out
   FRAME_STATUS read after a core reset, alone or   Both fields read 0 until the first beat handed out after
   with a register-port reset                       the reset is counted, and then follow the counting rule
   FRAME_STATUS read after a register-port reset    Both fields keep their count, and the beats handed out
   alone                                            during the reset are included
   LAST_FRAME read at its load edge                 The read returns the value from before the edge, frame
                                                    N - 1 where frame N + 1's first beat restarts the count.
                                                    Reads sampled from the next edge on return frame N
   LAST_FRAME read after a core reset, alone or     The read returns 0 until the first beat handed out with
   with a register-port reset                       ``rec_out_tuser`` at 1 after the reset restarts the
                                                    count. That edge loads frame number 0 and the active
                                                    records handed out before the beat, none where it is
                                                    the first beat after the reset
   LAST_FRAME read after a register-port reset      The read returns the value from before the reset, or the
   alone                                            frame that a restart during the reset loaded
   FRAME_STATUS, then LAST_FRAME, with frame N + 1  FRAME_STATUS returns frame N with its whole count, and
   starting between the reads                       LAST_FRAME returns frame N as well
   LAST_FRAME, then FRAME_STATUS, with frame N + 1  LAST_FRAME returns frame N - 1 and FRAME_STATUS only the
   starting between the reads                       started part of frame N + 1, so frame N's count is lost
   ===============================================  =========================================================

The LAST_FRAME rows apply from release 1.4 to ``gsp_125_meco`` and from
release 1.5 to ``gsp_compact``, the configurations with the register.

Resets
------

Each reset must stay low for at least 160 ns. Assertion takes effect at once,
except in LAST_FRAME, and release after two edges of the reset's own clock. In
test mode the reset pins reach the flops directly.

A core reset alone clears the pipeline, the output slices, the frame set, the
staging registers, commit, the coordinates, FRAME_STATUS and LAST_FRAME. Beats
accepted before it are lost, and the DMA must restart the frame. While
``core_rst_n`` is low and for two core cycles after it rises,
``rec_in_tready``, ``tgt_tready``, ``rec_out_tvalid`` and ``drv_valid`` are 0,
and with both sources valid the first beat is accepted at the fourth
``core_clk`` edge after the rise, or at the fifth where the rise comes just
before an edge. The register side takes no new request while it sees the core
in reset. LAST_FRAME clears at the core edges of the reset, the last two of
which come after ``core_rst_n`` rises, so a read never returns its value from
before the reset. An access is in progress until ``reg_ack`` rises. One that
was in progress when the core reset began is carried out after the reset ends
and then acknowledged, and its ``reg_ack`` stays 0 while the core is in reset,
so the host needs no retry. A read caught this way returns the register's
value after the reset.

A register-port reset alone lowers ``reg_ack`` at once and leaves the core
running, FRAME_STATUS and LAST_FRAME included. An access that the core had not
issued when it saw the request fall is dropped, and one that it had issued
completes in the tables but is not acknowledged. ``reg_rdata`` has no reset
and holds its last value. After the reset ends the host may start a new access
at once.
