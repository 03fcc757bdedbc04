ilkn_rx
=======

``ilkn_rx`` is the receive protocol layer of one 16-lane Interlaken port in
ASAP7. The interface specification is binding for everything seen at the
ports and registers, and the specification describes how the block meets it.

.. toctree::
   :maxdepth: 2

   interface
   specification
   integration
   design_review
