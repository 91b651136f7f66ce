Bathurst-XTR
============

Bathurst-XTR is the Fibre Channel sequence reassembler and exchange tracker
of a 2GFC SAN analyzer, built in IHP SG13G2 at 120 MHz. It takes four
decoded word streams, which are both directions of two tapped links, tracks
up to 512 open exchanges across them, and exports a record of statistics for
every exchange that closes, aborts or times out.

.. toctree::
   :maxdepth: 2

   specification
   interface
   engine
   models
   design_review
   integration
