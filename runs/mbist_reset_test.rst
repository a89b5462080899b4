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
