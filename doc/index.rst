Oldmeldrum-ACK
==============

.. toctree::
   :maxdepth: 1

   specification
   interface
   integration
   design_review
   virus_ir
   power
   slvt_share
   release
