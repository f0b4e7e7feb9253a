AGUNG-TCR
=========

AGUNG-TCR is the four-lane timing and carrier recovery block of a coherent
laser-link modem, in ASAP7 at 1.0 GHz.

.. toctree::
   :maxdepth: 1

   specification
   datapath
   interface
   verification
   integration
   handoff
   design_review
