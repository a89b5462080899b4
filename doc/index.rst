.. ============================================================================
.. index.rst  Contents of the block documents
.. ============================================================================

==========================================
Kungsbacka-MLE
==========================================

Kungsbacka-MLE is the photon-timestamp maximum-likelihood range estimator of
a SPAD scanning lidar, built in ASAP7 at 1.0 GHz as four hardened lanes and a
top. Its documents are listed below.

.. toctree::
   :maxdepth: 1

   specification
   interface
   arithmetic
   integration
   design_review
