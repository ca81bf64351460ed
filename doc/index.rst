Toulonet-AFS
============

Toulonet-AFS is the embedded-audio frame synchronizer and sample-rate
converter of a dual 3G-SDI chip. It takes the embedded audio of two 3G-SDI
inputs, converts all 32 channels to the genlocked 48 kHz output rate, keeps
the audio in step with the video frame synchronizer's drops and repeats, and
hands the result to the re-embedder. It is one block in sky130hd with ten
512x32 SRAMs, clocked at 81 MHz.

.. toctree::
   :maxdepth: 1

   specification
   interface
   units
   implementation
   integration
   spare_cells
   signoff
   design_review
   protocol_model
