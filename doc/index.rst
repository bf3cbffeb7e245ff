Inter-layer reference resampler
===============================

.. toctree::
   :maxdepth: 1

   spec
   interface
   integration
   config
   datapath
   model
   verification
   design_review
