.. ============================================================================
.. index.rst  Contents of the block documents
.. ============================================================================

==========================================
Kungsbacka-MLE
==========================================

Kungsbacka-MLE is the photon-timestamp maximum-likelihood range estimator of
a SPAD scanning lidar, built in ASAP7 at 1.0 GHz as four hardened lanes and a
top. Its documents are listed below.

=========================================== ==========================================================
Document                                    Contents
=========================================== ==========================================================
Kungsbacka-MLE specification                design, resets, lane timing, memories, floorplan,
                                            clocking, budgets, test and targets
Kungsbacka-MLE interface specification      ports, formats, registers and protocols, and the outcome
                                            where requests meet
Kungsbacka-MLE lane arithmetic              the lane's computation, bit for bit
Kungsbacka-MLE reference model              the bit-accurate model, its test cases and its accuracy
Kungsbacka-MLE integration notes            clock convention, orientation, pins, bumps, views,
                                            test access and the software sequence
Kungsbacka-MLE design review                findings on the plan, their fixes and the tests that
                                            cover them
=========================================== ==========================================================
