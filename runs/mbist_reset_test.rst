.. ============================================================================
.. mbist_reset_test.rst  Memory BIST reset test on releases 1.0 and 1.1
.. ============================================================================

==========================================
Memory BIST reset test
==========================================

1. Test
=======

The bench's memory BIST runs judge every SRAM on every core edge from the
access counts of the SRAM models. No SRAM may be enabled while a reset is
held, from the first edge after assertion at the spine's three SRAMs and the
second at the lanes' sixteen, to the second edge after the release. After
that every access must be the next operation of March C- from w0, and at
``test_mbist_done`` each SRAM must have made exactly 5N writes and 5N reads
(specification, section 10.2). Run mbist applies this to BIST from the
power-up reset. Run mbist_reset holds both resets 100 ns with
``test_mbist_en`` high, lets the run go 1,900 cycles, holds ``core_rst_n``
alone for 40 ns, and checks the run that starts again from w0. The judged
cycles are given in full in the mle_top testbench document, section 4.

2. Release 1.0
==============

The 1.0 RTL (commit d041c04) was copied from git into
``build/scratch/rtl_1.0`` and run under the bench of commit 5a37bee with the
simulator command of ``make bench``, as below. The file list is
``build/bench/rtl.f`` with every ``rtl/`` path pointing into the copy.

.. code-block:: sh

   for f in $(git ls-tree -r --name-only d041c04 rtl); do
     mkdir -p build/scratch/rtl_1.0/$(dirname $f)
     git show d041c04:$f > build/scratch/rtl_1.0/$f
   done
   sed 's|^rtl/|build/scratch/rtl_1.0/rtl/|' build/bench/rtl.f > build/scratch/rtl_1.0/rtl.f
   make BENCH_DIR=build/scratch/rtl_1.0 -o build/scratch/rtl_1.0/rtl.f \
     build/scratch/rtl_1.0/mbist.log build/scratch/rtl_1.0/mbist_reset.log

Both runs fail on the first judged edge, cycle 11 (10.5 ns), in the
power-up reset. Make deletes a failed run's log, so the same simulator
command was run again by hand to keep it. The first lines of mbist_reset are
these:

.. code-block:: text

   MISS cycle 11 (edge at 10.500 ns): u_burst_bank0.u_ram: enabled (write word 0) while the reset is held, judged from cycle 11
   MISS cycle 11 (edge at 10.500 ns): u_burst_bank1.u_ram: enabled (write word 0) while the reset is held, judged from cycle 11
   MISS cycle 11 (edge at 10.500 ns): u_result_queue.u_ram: enabled (write word 0) while the reset is held, judged from cycle 11
   MISS cycle 2011 (edge at 2010.500 ns): u_burst_bank0.u_ram: enabled (read word 202) while the reset is held, judged from cycle 2011
   MISS cycle 2012 (edge at 2011.500 ns): u_lane0.u_pulse_table_a.u_ram: enabled (write word 204) while the reset is held, judged from cycle 2012
   BENCH FAIL mbist_reset: 25 errors (bench 25, s_axis 0, m_axis 0, AHB 0)

The spine's three SRAMs were enabled on every judged edge, 42 in mbist and
144 in mbist_reset. Each lane's pulse tables were enabled once, on the second
edge of the reset in the run. The photon buffers were not enabled, because
their engines had finished and because the lane's registered BIST enable is
cleared by the lane reset. Every SRAM still made exactly 5N writes and 5N
reads from the release to ``test_mbist_done``, so the counts alone would not
have caught 1.0, and the reset rule does.

3. Release 1.1
==============

The 1.1 RTL (commit ed1b325) passes every run at commit 5a37bee. The
results on both releases are listed below.

============================================ ============================ =========
Run                                          1.0 (d041c04)                1.1
============================================ ============================ =========
mbist                                        fail, 6 misses, cycle 11     pass
mbist_fault, ``+sram_fault_256x64``          fail, 6 misses, cycle 11     pass
mbist_reset                                  fail, 25 misses, cycle 11    pass
mbist_reset, ``+sram_fault_256x64``          fail, 25 misses, cycle 11    pass
============================================ ============================ =========

``make bench`` passed all 14 runs in 9.4 s. ``tb/run.sh`` passed the twelve
sign-off runs in 4.5 s of run time in all (mbist 0.24 s, mbist_reset with the
fault 0.32 s), and the same build ran mbist_reset without the fault in
0.28 s, against the bench's 40 s. The sign-off command's function checks
(``--only design,bench,coverage``) passed at both levels. Line and branch
coverage were 97.3% and 95.8% at the lane and 98.5% and 97.3% at the top,
as at release 1.0.

Three engine faults were applied by hand to scratch copies of the 1.1 RTL to
see the order rule work. A paired element that writes twice, and the
sequencer's phase bit inverted, each failed mbist at cycle 185 with
``operation 128 of March C- is write word 0, expected read word 0``. An
address register without its reset passed mbist in the Verilator build and
failed mbist_reset at cycle 2053 with ``operation 0 of March C- is write word
202, expected write word 0``.

4. SRAM enable check
====================

The check now requires exactly March C-'s accesses per SRAM in its mbist run.
The RTL's mbist trace (traced from 10 ns) gives 1,280 writes and 1,280 reads
at every 256-word SRAM and 640 and 640 at every 128-word one on 1.1, and
1,322 writes at each spine SRAM on 1.0. Its damaged-input test passed the
intact trace and failed the trace with 42 extra writes to
``u_burst_bank0``, with the expected miss.

The netlist side was not run, because the 1.1 netlists come from the layout
ECO. So ``make sram-enables``, ``make mbist-netlist`` and the netlist cases
of ``make sram-enables-test`` are still to be run on them. The 1.0 netlists
would fail mbist and mbist_reset as the 1.0 RTL does. The sign-off list
holds twelve runs at most, so it runs mbist_reset with the fault only, and
mutants and gate-level runs were not part of this run.

5. Power-up on the lane's netlists
==================================

The sign-off command's gate-level simulation of the lane on the 1.1 layout
failed runs mbist and mbist_reset (with ``+sram_fault_256x64``) from the
three random starts on the synthesized and the final netlists, and passed
both from the all-ones start. The first lines of mbist from seed 1 on the
final netlist are these:

.. code-block:: text

   MISS cycle 50 (edge at 49.500 ns): u_lane0.u_u_photon_buf1.u_ram: enabled ( read word 111) while the reset is held, judged from cycle 11
   MISS cycle 50 (edge at 49.500 ns): u_lane0.u_u_pulse_table_a.u_ram: enabled ( read word 120) while the reset is held, judged from cycle 11
   MISS cycle 2620 (edge at 2619.500 ns): u_lane0.u_u_photon_buf1.u_ram: enabled on 1 of the edges judged in reset
   BENCH FAIL mbist: 18 errors (bench 18, s_axis 0, m_axis 0, AHB 0)

The SRAM trace of the same run (``+sram_trace_edges``) showed the lanes'
accesses before the release only at 0.5 ns and 1.5 ns, from the random state
before the reset had reached the lanes, and none near cycle 50. The pulse
table of lane 0 was written at 0.5 ns, not read. A copy of the bench, built
on the same netlist with the counts printed at each judged edge, gave the
cause:

.. code-block:: text

   PROBE 50000 cyc 50 mle_top_tb.dut.u_lane0.u_u_photon_buf1.u_ram reads 0 seen 1 writes 0 seen 0

The burst-bank rule cleared the models' counts at the first release of the
core reset (50.0 ns, with the falling edge that closes cycle 50). The edge
rule then saw every count that had risen before the release fall back to
zero, took the step of -1 as an access of cycle 50 and printed it from the
wrapped count. No SRAM was enabled on that edge, so the fault was the
bench's. The edge rule had also taken its first counts after edge 1, so it
never judged that edge.

In commit 248123e the burst-bank rule keeps the counts at the release as
its own starting point, the models' counts are never cleared, and the edge
rule counts from zero at time zero. The power-up window, which began at edge
11 once the checks were armed, now begins where the reset has reached each
SRAM's enable from an unknown start (mle_top testbench document, section
4). The SRAM trace of run mbist from 200 random starts of the final netlist
counts the enables before the release by edge, as listed below. No SRAM was
enabled after edge 4 until the release.

============== ======== ======== ======== ======== ===========
SRAMs          Edge 1   Edge 2   Edge 3   Edge 4   Judged from
============== ======== ======== ======== ======== ===========
spine          233      0        0        0        edge 2
photon buffers 267      419      0        0        edge 4
pulse tables   443      587      9        10       edge 5
============== ======== ======== ======== ======== ===========

The bench of commit 248123e was built on copies of sign-off's flattened
netlists with the build command that sign-off logs. The twelve sign-off runs, each
from the all-ones start and seeds 1 to 3, gave the results below.

==================================== ====================== ===================
Runs                                 Before (bench 9a73111) After (248123e)
==================================== ====================== ===================
mbist, synthesized netlist           fail from seeds 1 to 3 pass, 4 starts
                                     (16, 22, 18 errors)
mbist_reset with the fault, synth.   fail from seeds 1 to 3 pass, 4 starts
                                     (16, 22, 18 errors)
mbist, final netlist                 fail from seeds 1 to 3 pass, 4 starts
                                     (18, 14, 10 errors)
mbist_reset with the fault, final    fail from seeds 1 to 3 pass, 4 starts
                                     (18, 14, 10 errors)
other ten runs, both netlists        pass                   pass
==================================== ====================== ===================

``make bench`` passed all 14 runs and ``tb/run.sh`` the twelve sign-off runs
(4.1 s of run time). With every power-up bound one edge earlier, the RTL
failed run mbist at edge 1 (unknown enable at the spine's SRAMs) and at
edge 4 (unknown enable at every pulse table), so the bounds are as tight as
the RTL allows at the spine and the tables.

The 1.0 RTL was run again as in section 2, under the bench of commit
248123e. The four runs of section 3 still fail, with the same numbers of
misses (6 in mbist and mbist_fault, 25 in mbist_reset with and without the
fault). The first failing line of each moves from cycle 11 to cycle 2, where
the spine's engines, which 1.0 does not hold in reset, have an unknown
enable:

.. code-block:: text

   MISS cycle 2 (edge at 1.500 ns): u_burst_bank0.u_ram: enabled (unknown) while the reset is held, judged from cycle 2

The spine's SRAMs are now enabled on 51 judged edges in mbist and 153 in
mbist_reset. The sign-off command itself was not run on the change, and the
netlist checks of section 4 (``make sram-enables``, ``make mbist-netlist``)
are still to be run on the 1.1 netlists.
