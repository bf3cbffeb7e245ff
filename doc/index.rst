Inter-layer reference resampler
===============================

.. toctree::
   :maxdepth: 1

   spec
   interface
   integration
   release
   config
   datapath
   model
   verification
   design_review
   eco
   spares
   metal
   mend
   power
