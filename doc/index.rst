############
Fellhorn-MDM
############

The documents of the Fellhorn-MDM modem block are listed below.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   spec/frontend
   spec/capture
   spec/correlator
   spec/detector
   spec/decoder
   spec/transmit
   spec/control
   design_review
