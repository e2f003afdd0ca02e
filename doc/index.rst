Redstart-DPC
============

Redstart-DPC checks the CHI data traffic of one system-cache slice and tells
the safety island when line data was corrupted in flight or when poison was
dropped. It is one flat ASAP7 block with metal M1 to M7, clocked at 1.41 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
