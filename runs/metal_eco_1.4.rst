.. ============================================================================
.. metal_eco_1.4.rst  Release 1.4: SUSPECT and ID by a metal-only ECO
.. ============================================================================

==========================================
Release 1.4 metal ECO
==========================================

1. Change
=========

From release 1.4, result word bit 49 is SUSPECT, set when any of bits 48:44
is set, and the ID register reads 0x4D4C4502 (interface specification,
sections 3.5 and 4). The change is made on release 1.3's routed top with its
spare cells and wiring alone (specification, section 12.5).

The RTL, reference model and bench changes are patches in ``eco/``, which
``make eco-source`` applies to copies under ``build/eco/src``. The released
RTL, bench and model are unchanged, so make still rebuilds release 1.3.

=================== =========================================================
Patch               Change
=================== =========================================================
``rtl.patch``       ``mle_result_ring``: the queue's write data bit 49 is
                    ORed with bits 48:44; ``mle_reg_fabric``: ID 0x4D4C4502
``model.patch``     the model's queued word carries SUSPECT; two pixels added
                    at the end of case ``extreme`` with CLAMP alone and with
                    CURVATURE alone, which no other case has
``tb.patch``        ID expected as 0x4D4C4502; every result word's bit 49 is
                    checked against bits 48:44 and named as SUSPECT
=================== =========================================================

The patched bench was seen failing on release 1.3's RTL and on the final
netlists of release 1.2, and passing on the patched RTL (all 14 runs of
``make eco-bench``) and on the trial ECO netlist (runs idle, edge and
pileup). The first lines of the failing runs::

   ERROR 66.700 ns: ID: read 000 gave 4d4c4501, expected 4d4c4502 under mask ffffffff
   ERROR 10890.500 ns: edge pixel 2: SUSPECT 0 with flags 00010

``make eco-bench-before`` and ``make eco-bench-netlist ECO_BENCH_EXPECT=fail``
require exactly these failures and no other.

2. ECO
======

Stage ``9_metal_eco`` (``flow/metal_eco.tcl``) reads release 1.3's final top
with its extracted parasitics and plain constraints in every mode at SS and
FF. It taps the nets by query: the result queue's data pins, the nearest
buffered copy of ``test_mbist_en`` of the right polarity, the QN nets of the
four data-phase index registers and the inputs of the read data port
buffers. A data pin's net is followed back through repeaters to the net of
the logic that forms the bit. Each gate takes the free spare of its cell
nearest its anchor (the SRAM pin for SUSPECT, its inputs' drivers for the
ID), its inputs leave the tie net, and its output drives a new net. The
stage then removes the wires of every net whose pins changed, routes them
again incrementally and stops if any base cell, fill or tap changed master,
place, orientation or status.

The ECO was made on top trial 2 of release 1.3 (runs/spare_cells_1.3.rst),
with the flow of commit bd4b002. The spares used are listed below, with the
largest distance from the spare to a driver of its inputs.

=================== =================== ============== ==============
Gate                Spare               Place (um)     Distance (um)
=================== =================== ============== ==============
suspect_nor_44_45   spare_19_nor2x1_2   212.8, 112.7   9.0
suspect_nor_46_47   spare_19_nor2x1_1   212.5, 113.3   8.7
suspect_nand_44_47  spare_19_nand2x1_1  212.2, 113.3   0.8
suspect_nor_44_48   spare_19_aoi21x1_1  212.9, 113.3   7.8
suspect_inv_49      spare_19_invx2_2    211.9, 113.0   2.7
suspect_oai         spare_19_oai21x1_1  213.1, 112.7   13.0
id_nand_01          spare_16_nand2x1_1  137.0, 113.3   8.9
id_nand_23          spare_16_nand2x1_2  137.4, 112.7   10.6
id_oai_0            spare_16_oai21x1_1  138.1, 112.7   24.9
id_inv_0            spare_16_invx2_2    136.6, 112.7   1.5
id_inv_1            spare_15_invx2_2    111.9, 113.0   13.6
id_oai_1            spare_15_oai21x1_1  113.1, 113.0   24.4
=================== =================== ============== ==============

The SUSPECT term lies in one cluster, 14 um from the queue's data pin 49.
The ID's second OAI21 comes from the next cluster, since each holds one.
Twelve spares were used and 29 nets routed again (the 12 new nets, the 13
tapped or rewired nets and the three clusters' tie nets), with no router
violation. No hold buffer was needed.

The sign-off run of the ECO's layout (``signoff run
signoff/mle_top_eco.toml``, frozen against release 1.3's routed top) gave
these figures of its frozen check, which passed on base layers, ports,
pins, pin order and outline:

=================== =========
Figure              Value
=================== =========
cells_added         0
cells_removed       0
cells_resized       0
cells_moved         0
nets_rerouted       30
=================== =========

It passed 30 of its 31 checks, equivalence with the synthesis of the
patched RTL and the RTL check among them, and failed record alone::

   error run: runs/signoff.csv has no row for mle_top_eco: run once with --record, and commit it

The rows were then recorded by a run with ``--record`` on the same layout.
Setup at SS was +55.10 ps and hold at FF +8.55 ps, port skew 34.7 ps, power
61.799 mW and IR 0.94%, as for release 1.3's top, with mutants at 27 of 30.

3. Timing of the changed paths
==============================

The changed ends before the ECO (sign-off of top trial 2) and after it
(sign-off of the ECO's layout with ``signoff/mle_top_eco.toml``), in
functional mode, are listed below.

========================================== ===================== =====================
End                                        Setup at SS (ps)      Hold at FF (ps)
                                           before / after        before / after
========================================== ===================== =====================
``u_result_queue.u_ram/wd_in[49]``         +156.3 / +132.4       +84.1 / +89.5
``ahb_hrdata[0]``                          +740.7 / +647.1       +130.9 / +109.4
``ahb_hrdata[1]``                          +639.6 / +574.8       +164.6 / +111.5
========================================== ===================== =====================

In BIST mode the queue's pin 49 went from +191.8 to +167.9 ps of setup at
SS and from +165.2 to +162.7 ps of hold at FF. The new write data bit is a
hold end at FF, and its term adds four gate stages, so its hold slack rose.
On the ECO's own extraction (``make
build/mle_top/9_metal_eco_final_timing.rpt``) the worst paths through the
spares read +132.3 ps of setup at SS and +86.2 ps of hold at FF, and every
mode's worst slack stayed that of release 1.3's layout (+55.1 ps setup at SS,
+8.6 ps hold at FF). No repair was needed.

4. Netlist checks
=================

``make eco-netlist-checks`` ran the power ratios, the SRAM enable and clock
checks and memory BIST on the ECO's top netlist and the lane trial's
netlist, with the patched bench and, for the SRAM enable check's RTL runs,
the patched RTL:

=============================== ==============================================
Check                           Result on the trial ECO layout
=============================== ==============================================
Power ratios                    idle 5.0%, quarter 29.7% of 29.72 mW at full
                                load (limits 15% and 40%)
SRAM enable check               every SRAM of 4 runs enabled on the same edges
                                as in the patched RTL, March C-'s accesses
                                exactly in mbist
SRAM clock check                every SRAM clocked only on its accesses, no
                                edge in shift at either level
Memory BIST on the netlists     runs mbist, mbist_fault and mbist_reset pass
Scan shift (top, lane)          40 and 8 chains shifted, 22 tied spare flops
                                off the chains at each level
=============================== ==============================================

5. What failed on the way
=========================

* The first allocation took each gate's spare nearest the mean of its
  inputs' drivers. The three NOR2 gates of SUSPECT then came from two
  clusters 25 um apart, and the term ran between them three times. With the
  repeater on bit 44's net, setup through the spares was -60.1 ps by the
  placement estimate.
* The fix put every SUSPECT gate at the spares nearest the data pin, made
  the third NOR2 an AOI21 with both AND inputs on one net, so that one
  cluster holds the whole term, and took each tap ahead of the repeaters
  that drive the SRAM pin: +80.5 ps by the placement estimate, +109.6 ps on
  the extraction.
* The ECO's own summary after routing read -15.7 ps at SS, because the
  placement estimate then stood for every net. The stage no longer reports
  that figure; the ECO's layout is timed on its own extraction.
* A first run of the netlist checks on release 1.4 passed the patched RTL
  to the whole make file, which then synthesized and laid out the top again
  from it. Only the SRAM enable check's RTL run now takes the patched RTL.

6. Release run
==============

Release 1.4 was made by ``make release`` in a clean clone of commit 9bbd8d2
with an empty build folder, on that run's release 1.3 top (runs/spare_cells_1.3.rst,
section 4). The ECO chose the same twelve spares and routed the same nets
as on the trial. Its sign-off with ``--release`` ended::

   SIGNOFF PASS mle_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

with the frozen check's cells added, removed, resized and moved all 0 and
30 nets rerouted, against release 1.3's routed top of the same run. Its
figures equal the trial's: setup +55.10 ps at SS, hold +8.55 ps at FF, port
skew 34.7 ps, power 61.799 mW, IR 0.94%, mutants 27 of 30, and its record
check passed against the rows of runs/signoff.csv. In the same run the
patched bench passed on the patched RTL (``make eco-bench``) and on the
ECO's netlist with the lanes of release 1.3 (``make eco-bench-netlist``),
failed on release 1.3's netlists exactly at the ID read and the first
SUSPECT pixel (``make eco-bench-before`` and the netlist run of release
1.3), and ``make eco-netlist-checks`` passed (ratios 5.0% and 29.7%, SRAM
enables and clocks, BIST on the netlists). ``make handoff-1.4`` built the
hand-off with the LEF equal to release 1.3's and a mask change list of 13
changed layers (M1 to M7, V1 to V6) and none at or below V0; its manifest
names commit 9bbd8d2, clean (GDS bd9c53e3...). ``make
gds-layers-test`` failed the list on an Active shape and on a moved cell.

7. Open
=======

Release 1.5 mends four RTL defects of release 1.4 with a new layout of both
levels (runs/rtl_mends_1.5.rst). From release 1.5 on, the ECO of this record
is no longer part of the build: ``make release`` at commit 9bbd8d2 runs it.
