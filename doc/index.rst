Rangiora-VPU
============

.. toctree::
   :maxdepth: 2

   specification
   interface
   arithmetic
   integration
   design_review
