.. ============================================================================
.. rtl_mends_1.5.rst  Release 1.5: four RTL defects mended, new layouts
.. ============================================================================

==========================================
Release 1.5 RTL mends
==========================================

1. Defects and mends
====================

Release 1.4 (release 1.3's RTL with the metal change of result bit 49 and
the ID) has the four defects below, each seen at the top's ports in
simulation. Release 1.5 mends them in the RTL, which now holds release
1.4's two functions itself, and lays both levels out again. The metal ECO
of release 1.4 (``eco/``, ``flow/metal_eco.tcl``) is no longer part of the
build; ``make release`` at commit 9bbd8d2 runs it.

Lost result. A lane gave the result of an EMPTY pixel in the cycle that
pixel started, which could be two cycles after the lane's previous result.
The spine holds one result slot per lane and overwrote a slot that still
waited behind lower lanes, so the in-order drain stopped for good. The lane
now starts a pixel with no photon no earlier than 4 cycles after its
previous result (``rtl/lane/mle_lane_control.sv``), which is the spacing
that the specification (section 4) relies on. A pixel with photons starts
as before, so the lane time and pixel interval do not move. The lane
asserts the spacing and the result ring a free slot.

Pixel after RUN was cleared. ``s_axis_tready`` came from a register formed
on the previous cycle's RUN, while the header took D and the step limit
from the current copy. In the cycle after an update that cleared RUN, a
first beat was taken and carried the new copy's values. ``s_axis_tready`` is
now also gated by the current copy's RUN, unless a pixel is in progress, so
acceptance and header come from one copy. A fabric reset's configuration
takes the same path.

Data of a crossing request. The fabric reset cleared the table registers
that the core captured under the synchronized request toggle, and the toggle
is two stages deeper than the reset synchronizer, so a request that left
just before the reset wrote entry 0 with cleared data. The table entry now
crosses from a copy of its own with no reset, loaded on the edge that flips
the toggle. The same flaw stood in the configuration word (loaded again
during a fabric reset) and the status snapshot (loaded again during a core
reset): neither is loaded in its sender's reset now. Specification section
3.2 gives the argument for requests in flight when a reset arrives.

Stream beat in BIST. ``test_mbist_en`` reached ``s_axis_tready`` only
through its register, so a pin raised with the clocks stopped left one beat
to be taken at the first edge after the restart. The pin now gates
``s_axis_tready`` directly, as it already gated ``m_axis_tvalid``.

2. Tests
========

Each defect has a test in the top bench, written from the interface
specification and driving the ports alone. On release 1.4's
RTL (the RTL of commit 14f3d7b) with the final bench, ``tb/run.sh edge mbist
config fabric_reset pileup`` gave::

   edge     BENCH FAIL edge: 2 errors (bench 2, s_axis 0, m_axis 0, AHB 0)
   mbist    BENCH FAIL mbist: 3 errors (bench 2, s_axis 1, m_axis 0, AHB 0)
   fabric_reset BENCH FAIL fabric_reset: 11 errors (bench 11, s_axis 0, m_axis 0, AHB 0)
   pileup   BENCH PASS
   config   BENCH FAIL config: 10 errors (bench 10, s_axis 0, m_axis 0, AHB 0)

with these first lines:

============== =================================================================
Run            First failing line on release 1.4's RTL
============== =================================================================
edge           ``lanes finishing together: 4 results left m_axis, then none
               for 5000 ns while sequence 31 and 5 results behind it wait``
mbist          ``s_axis_tready still high 0.1 ns after test_mbist_en rose with
               both clocks stopped``
config         ``RUN cleared by writes, pixels 4 cycles on, fabric edges 0.05
               ns after core edges: race pixel 4, first beat taken 31.0 ns
               after the writes began, carries D 19 and step limit 5 from a
               copy with RUN clear``
fabric_reset   ``RUN cleared by a fabric reset ... carries D 40 and step limit
               2048 from the reset's copy with RUN clear``, and the probe
               pixel's word after 400 fabric resets across table writes
============== =================================================================

On release 1.5's RTL all twelve runs of ``tb/run.sh`` pass (15.7 s of run
time) and the fourteen runs of ``make bench``. The workload run prints
``lane_pixel_cycles`` 1,792 and ``pixel_interval_cycles`` 407, as before.
