Sinter-MVM
==========

Documents of ``mvm``, the motion vector line manager of a four-stream
1080p30 H.265 encoder in IHP SG13G2.

.. toctree::
   :maxdepth: 2

   plan
   interface
   units
   integration
   design_review
   release_notes
