Grysbok-CAL
===========

Grysbok-CAL is the full-polarization Jones calibration engine of a
dual-polarized array beamformer chip, in IHP SG13G2 at 115.2 MHz. It correlates
the channel vectors of eight dual-polarized elements, solves for each element's
2x2 complex Jones matrix per subband, and sends the inverted matrices to the
beamformer as weights. It is built as four identical hardened partitions and a
top level.

.. toctree::
   :maxdepth: 2

   specification
   interface
   operation
   numerics
   integration
   scan_handoff
   design_review
