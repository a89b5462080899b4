.. ============================================================================
.. interface.rst  Ports, registers, formats and protocols
.. ============================================================================

==========================================
Kungsbacka-MLE interface specification
==========================================

1. Overview
===========

``mle_top`` is the photon-timestamp maximum-likelihood range estimator. It
takes photon records on a 64-bit AXI4-Stream on ``core_clk`` (1.0 GHz),
returns one 64-bit result word per pixel on a second AXI4-Stream, and is
configured over AHB-Lite on ``fabric_clk`` (400 MHz, asynchronous to the
core). It holds four instances of the lane partition ``mle_lane``
(``u_lane0`` to ``u_lane3``).

2. Top ports
============

The top ports are listed below by interface. All stream ports are sampled on
the rising edge of ``core_clk``, and all AHB ports on the rising edge of
``fabric_clk``.

================== ===== ====== ============ ===============================================
Port               Dir   Width  Clock        Function
================== ===== ====== ============ ===============================================
core_clk           in    1                   core clock, 1.0 GHz
core_rst_n         in    1      async        core reset, active low
fabric_clk         in    1                   fabric clock, 400 MHz
fabric_rst_n       in    1      async        fabric reset, active low
s_axis_tdata       in    64     core_clk     four photon records, record 0 in bits 15:0
s_axis_tkeep       in    8      core_clk     byte enables, used in record pairs
s_axis_tlast       in    1      core_clk     last beat of a pixel
s_axis_tvalid      in    1      core_clk     beat valid
s_axis_tready      out   1      core_clk     beat accepted
m_axis_tdata       out   64     core_clk     result word
m_axis_tlast       out   1      core_clk     tied high, one beat per result
m_axis_tvalid      out   1      core_clk     result valid
m_axis_tready      in    1      core_clk     result accepted
ahb_hsel           in    1      fabric_clk   slave select
ahb_haddr          in    12     fabric_clk   byte address
ahb_htrans         in    2      fabric_clk   transfer type
ahb_hwrite         in    1      fabric_clk   write
ahb_hsize          in    3      fabric_clk   transfer size, only 3'b010 is supported
ahb_hwdata         in    32     fabric_clk   write data
ahb_hready         in    1      fabric_clk   bus ready
ahb_hreadyout      out   1      fabric_clk   slave ready
ahb_hrdata         out   32     fabric_clk   read data
ahb_hresp          out   1      fabric_clk   0 OKAY, 1 ERROR
test_scan_en       in    1      static       scan shift enable
test_mbist_en      in    1      static       memory BIST enable
test_scan_in       in    40     core/fabric  scan chain inputs
test_scan_out      out   40     core/fabric  scan chain outputs
test_mbist_done    out   1      core_clk     every BIST engine has finished
test_mbist_fail    out   1      core_clk     some BIST engine has found a fault
================== ===== ====== ============ ===============================================

Scan chains 0 to 31 belong to the lanes (chains 8l to 8l+7 to lane l),
chains 32 to 37 to the top's core_clk registers and chains 38 and 39 to its
fabric_clk registers. The RTL drives ``test_scan_out`` low, and the chains
are stitched in the layout.

``test_scan_en`` and ``test_mbist_en`` are static. Either pin may change only
while both clocks are stopped, or while both resets are held low from before
the change until at least 40 ns after it. With the clocks stopped, the pin
must be stable for at least 10 ns (ten core cycles, one shift period) before
the next clock edge and after the last one. ``test_mbist_en`` is set before
the resets are released (integration notes, section 7). While
``test_scan_en`` is high the stream and AHB outputs are undefined and the
ports carry no transfer. Both resets are held after shift, as at power-up.

3. Formats
==========

3.1 Photon record
-----------------

A record is 16 bits. Four records make one stream beat, record i in bits
16i+15 to 16i. Record i is present when ``s_axis_tkeep[2i]`` is set. The two
bytes of a record are kept together, and present records are contiguous
from record 0. The fields of a record are listed below.

======= ===================================================================
Bits    Field
======= ===================================================================
15      start of shot (SOS): the record opens a new laser shot
14      no detection (ND): the shot had no detection, the time bin is unused
13:12   reserved, ignored
11:0    time bin, 0 to 4095
======= ===================================================================

Every record with SOS set counts one shot, whether or not ND is set. A
record with ND set is dropped after the shot is counted. Every other record
is a photon. The first 512 photons of a pixel are kept. Later photons are
dropped and the pixel is flagged OVERFLOW. A beat with ``s_axis_tlast`` set
ends the pixel, and it may hold zero to four records. After that beat
``s_axis_tready`` stays low for a fixed number of cycles while the pixel's
histogram is finalized (specification, section 4).

3.2 Coarse histogram
--------------------

A coarse bin is 64 time bins, so the coarse bin of a photon is its time bin
divided by 64 (bits 11:6). Each of the 64 bins counts kept photons (at most
512). At the pixel's last beat the histogram is copied to the snapshot bank
and cleared. The finalize pipeline computes these values from the snapshot:

* the peak bin P, the lowest-numbered bin with the largest count,
* its count nP and its neighbours' counts nL (bin P-1) and nR (bin P+1),
  each 0 where the neighbour lies outside bins 0 to 63,
* the window size nwin, 2 where P is 0 or 63 and 3 otherwise,
* bgsum, the photon count minus (nP + nL + nR), and nbg = 64 - nwin,
* the background level bg_q = floor(256 * bgsum / nbg), the background in
  1/256 count per coarse bin.

3.3 Pixel header
----------------

The dispatcher sends each pixel to a lane as two header words followed by
ceil(count / 4) photon words. The configuration fields are the core's copy
at the moment the pixel's first beat was accepted, so a configuration write
never changes a pixel that has already started. The header fields are
listed below.

====== ======== ==============================================================
Word   Bits     Field
====== ======== ==============================================================
0      5:0      peak bin P
0      15:6     nP
0      25:16    nL
0      35:26    nR
0      45:36    photon count, 0 to 512
0      61:46    shot count, saturating at 65535
0      62       OVERFLOW: photons beyond the 512th were dropped
0      63       0
1      7:0      sequence number
1      19:8     bg_q
1      27:20    dead time D in bins (DEAD_TIME register)
1      39:28    step limit in 1/256 bin (STEP_LIMIT register)
1      63:40    0
====== ======== ==============================================================

A photon word holds four photon records in the record layout of section
3.1, record i in bits 16i+15 to 16i, in arrival order. Bits 15 and 14 of a
record inside a lane are don't-care, and a lane uses bits 11:0. The last
word is padded with zero records beyond the photon count.

3.4 Pulse table entry
---------------------

Each lane holds two identical copies (A and B) of a 256-entry pulse table.
Entry k describes the pulse at the offset u_k = k - 128 bins from the range
estimate. Values are two's complement with 20 fractional bits, laid out
as below.

======= ====================================================================
Bits    Field
======= ====================================================================
20:0    h, the pulse shape, normalized to unit area over the time bins
41:21   h', the derivative of h with respect to the range tau (-dh/du)
62:42   h'', the second derivative with respect to tau (d2h/du2)
63      0
======= ====================================================================

The magnitudes of h, h' and h'' must stay below 0.25. The lane's 48-bit
sums wrap (lane arithmetic, section 4.1), and this bound alone does not keep
them in range. An ordinary pulse table, of unit area and with a sigma of a
few bins, keeps the sums of a 512-photon pixel far inside it.

3.5 Result word
---------------

Each pixel gives one 64-bit result word, laid out as below.

========= ====================================================================
Bits      Field
========= ====================================================================
19:0      range tau in bins, unsigned with 8 fractional bits
27:20     sequence number
43:28     signal photons N - rho R, unsigned with 6 fractional bits, saturating
44        EMPTY: the pixel had no photon
45        OVERFLOW: photons beyond the 512th were dropped
46        CLAMP: some Newton step at negative curvature was limited to the
          step limit
47        CURVATURE: some pass ended with a curvature H that is not negative
48        LOW_SIGNAL: the signal level or rho was limited to its bound
49        SUSPECT: any of bits 48:44 is set (from release 1.4, 0 before)
51:50     0
53:52     index of the lane that processed the pixel
63:54     0
========= ====================================================================

Results leave in sequence order, one beat per pixel, with ``m_axis_tlast``
high on every beat. An EMPTY pixel has tau 0 and signal 0, copies OVERFLOW
from its header, and has CLAMP, CURVATURE and LOW_SIGNAL clear.

SUSPECT lets software reject a pixel by one bit. It is formed at the top as
the result is queued, so a lane's own result word has bit 49 clear.

4. Registers
============

The registers sit on ``fabric_clk`` and are the master copy of the
configuration. Only 32-bit accesses (``ahb_hsize`` 3'b010) are supported.
An access of another size is answered with ERROR at every address, and a
write of another size changes nothing. An address that is not listed reads 0
and ignores writes, with OKAY. A write to a read-only register is ignored,
with OKAY. Bits outside a register's listed fields read 0 and ignore writes.
The registers are listed below.

======= =============== ==== ========== =====================================================
Offset  Name            Type Reset      Function
======= =============== ==== ========== =====================================================
0x000   ID              RO   0x4D4C4502 block identifier (0x4D4C4501 before release 1.4)
0x004   CTRL            RW   0          bit 0 RUN: ingest accepts pixels
0x008   DEAD_TIME       RW   40         bits 7:0 dead time D in bins
0x00C   STEP_LIMIT      RW   2048       bits 11:0 Newton step limit in 1/256 bin
0x010   STATUS          RO   see below  core status snapshot
0x014   RESULT_COUNT    RO   0          m_axis handshakes, wrapping
0x018   TABLE_ADDR      RW   0          bits 7:0 next pulse-table address
0x01C   TABLE_DATA_LO   RW   0          bits 31:0 of the next table entry
0x020   TABLE_DATA_HI   RW   0          bits 30:0 are entry bits 62:32; a write sends the entry
0x024   MBIST_FAIL      RO   0          bits 18:0 fault found, one bit per SRAM
======= =============== ==== ========== =====================================================

STATUS holds bit 0 CORE_RESET (the core is in reset), bit 1 CFG_PENDING (a
configuration update has not yet been acknowledged by the core), bit 2 IDLE
(RUN is clear in the core, no pixel is held anywhere, every lane is idle, no
table entry is being written and the result ring is empty), bit 3
MBIST_DONE, bit 4 MBIST_FAIL and bits 8:5 the lanes' busy flags. Bits 0 and 1
are current. Bits 2 to 8, RESULT_COUNT and MBIST_FAIL are snapshots that the
core sends continuously, at most 40 fabric cycles old while neither domain is
in reset. While the core is in reset they keep the last snapshot, and after a
fabric reset they read 0 until the first snapshot arrives. RESULT_COUNT is
counted in the core and restarts from 0 on a core reset.

MBIST_FAIL bit 0 is u_burst_bank0, bit 1 u_burst_bank1, bit 2
u_result_queue, and bits 3+4l to 6+4l are lane l's u_photon_buf0,
u_photon_buf1, u_pulse_table_a and u_pulse_table_b.

4.1 Configuration updates
-------------------------

A write to CTRL, DEAD_TIME or STEP_LIMIT completes at once with OKAY and
sends the whole configuration (RUN, D, step limit) to the core. The core
takes it into its copy when the request arrives. Ingest samples the copy
when a pixel's first beat is accepted, and the pixel carries the values in
its header, so a write in mid-pixel takes effect from the next pixel. The
configuration is also sent when the core leaves a reset of its own and when
the register block leaves a fabric reset, so the core always ends up on the
values that the registers read back. CFG_PENDING clears within 20 fabric
cycles of the last configuration write while neither domain is in reset, and
the core copy holds the update by then. Ingest accepts no beat from core
reset until the first configuration has arrived.

Clearing RUN stops ingest at the next pixel boundary. The pixel in progress
is accepted to its last beat, and no further beat is taken.

4.2 Pulse-table writes
----------------------

Software writes TABLE_ADDR once, then TABLE_DATA_LO and TABLE_DATA_HI for
each entry. The write to TABLE_DATA_HI sends the entry to the core, and its
data phase waits (``ahb_hreadyout`` low) until the core answers. The request
is sent only when no configuration update is pending (STATUS.CFG_PENDING
clear), so a configuration write just before it reaches the core first.

The core decides when the request arrives. It accepts the entry exactly when RUN
is clear in the core copy, ingest is between pixels, no pixel is held in the
burst buffer or the dispatcher, every lane is idle and ``test_mbist_en`` is
low. An accepted entry is acknowledged on the edge that presents it to the
lanes, and the acknowledge survives a core reset that follows. The entry is
written into both table copies of all four lanes, TABLE_ADDR advances by one
(wrapping at 256) and the access ends with OKAY. A rejected entry writes
nothing, TABLE_ADDR keeps its value and the access ends with ERROR.
TABLE_DATA_HI holds the written value whether the core accepts or rejects the
entry.

While the core is in reset, a write to TABLE_DATA_HI ends with ERROR at once
and changes nothing.
If the fabric side sees a core reset while it waits for an answer, it waits
4 fabric cycles for the answer, then withdraws the request and ends the
access with ERROR. OKAY therefore always means that the entry was written
into all eight table copies, and ERROR that it was not. After memory BIST the
tables hold test patterns and must be loaded again.

5. Resets
=========

``core_rst_n`` and ``fabric_rst_n`` are asserted asynchronously and released
through two-stage synchronizers in their own domain. Each must be held low
for at least 40 ns (40 core cycles and 16 fabric cycles), which covers the
synchronizers on both sides of every crossing, the two-cycle reset pipeline
to the lanes and the four-stage handshake synchronizers. The effect of each
reset is listed below.

========================= =====================================================================
Reset                     Effect
========================= =====================================================================
core_rst_n alone          Ingest, histogram, burst buffer, dispatcher, result ring and lanes
                          are cleared. Pixels in flight and results not yet sent are lost.
                          s_axis_tready and m_axis_tvalid fall as soon as the reset is
                          asserted. Pulse tables keep their contents. RESULT_COUNT restarts
                          from 0. The register block keeps its values, reads
                          STATUS.CORE_RESET = 1, answers a table write with ERROR (section
                          4.2), and sends the configuration again when the core leaves
                          reset.
fabric_rst_n alone        The registers return to their reset values, and the configuration
                          (now RUN = 0) is sent to the core when the register block leaves
                          reset. Until that configuration arrives the core goes on taking
                          pixels with its own copy, and it then finishes the pixel in
                          progress and stops. A table write in progress is abandoned by the
                          fabric side, and the core side drops its half of the handshake.
                          The entry being written may or may not be written, and no other
                          entry changes.
both                      As both rows above.
========================= =====================================================================

The ``fabric_rst_n`` pin reaches only its reset synchronizer and the two
gates that drive ``ahb_hreadyout`` high and ``ahb_hresp`` low while it is
low. Masters drive IDLE while it is low, as AHB-Lite requires, so the slave
sees no transfer then. The address-phase registers have no reset and load
at every edge with ``ahb_hready`` high. An address phase sampled at any edge
after the pin rises is therefore captured, also before the register block
has left reset. Its data phase is held with ``ahb_hreadyout`` low until the
register block leaves reset (two or three fabric edges after the pin
rises), and the transfer is then performed normally.

No stream handshake completes while the logic behind it is in reset or
while ``test_mbist_en`` is high. Raising ``test_mbist_en`` acts on both
streams as a core reset does: ``s_axis_tready`` and ``m_axis_tvalid`` fall at
once, and a presented result is lost.

6. Where requests meet
======================

The outcome of every case in which two requests meet on one address or
resource is listed below.

================================== ======================================================
Case                               Outcome
================================== ======================================================
table write against running lanes  ERROR, nothing written (section 4.2)
table write during memory BIST     ERROR, nothing written
table write against a pixel start  decided in the core on arrival, and a pixel accepted
                                   by ingest before the decision makes it ERROR
table write against a core reset   OKAY if the entry reached the lanes before the reset,
                                   else ERROR after 4 fabric cycles (section 4.2)
table write after a configuration  the table request waits until the configuration
write                              update is no longer pending
burst-buffer bank conflict         ingest wins and the dispatcher reads the word in a
                                   later cycle. No word is lost (specification, section 4).
lanes finishing together           each result is held in its lane slot and written to the
                                   ring one per cycle, lowest lane first. None is lost.
ring write against drain read      the write wins, the drain reads in the next free cycle
AHB access while core in reset     registers answer normally, and a table write ends ERROR
configuration write in mid-pixel   takes effect from the next pixel (section 4.1)
================================== ======================================================

7. Lane ports
=============

``mle_lane`` is clocked by ``core_clk`` alone. Every input is registered
next to its pin, and every output comes straight from a register. The lane's
ports are listed below.

==================== ==== ====== ===========================================================
Port                 Dir  Width  Function
==================== ==== ====== ===========================================================
core_clk             in   1      core clock
core_rst_n           in   1      reset, active low, from the top's reset pipeline (asserted
                                 asynchronously, released synchronously), registered in the lane
cfg_lane_index       in   2      the lane's index, tied at the top, reported in results
disp_wake            in   1      a pixel is coming: high at least 2 cycles before its first
                                 beat and until its last
disp_valid           in   1      dispatch beat valid
disp_sop             in   1      the beat is header word 0
disp_last            in   1      the beat is the pixel's last
disp_data            in   64     header or photon word
tbl_wake             in   1      a table write is coming: high at least 2 cycles before it
                                 and until it
tbl_valid            in   1      one-cycle table write
tbl_addr             in   8      table address
tbl_data             in   64     table entry, written to both copies
res_valid            out  1      one-cycle result, at least 4 cycles after the lane's previous
                                 one
res_data             out  64     result word
stat_buf_release     out  1      one-cycle pulse when a photon buffer becomes free, in the
                                 cycle of the pixel's res_valid
stat_busy            out  1      a pixel is held or in process, or a result is not yet sent
stat_mbist_done      out  1      the lane's BIST has finished
stat_mbist_fail      out  4      buf0, buf1, table a, table b found faulty
test_scan_en         in   1      scan shift enable
test_mbist_en        in   1      memory BIST enable
test_scan_in         in   8      scan chain inputs
test_scan_out        out  8      scan chain outputs
==================== ==== ====== ===========================================================

The dispatcher keeps two credits for each lane, one per photon buffer. It
spends one on each pixel that it starts on the lane and regains it on
``stat_buf_release``. Dispatch beats are never refused, and gaps between
beats are allowed. A lane accepts no beat until three cycles after its reset
ends.
