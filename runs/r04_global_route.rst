=====================================================
R04 Global Route Overflow West of Bank 3
=====================================================

1 Run
=====

The design of R03 was routed globally on Metal1 to Metal5 with capacity kept back for the detailed router (Metal1 0.5,
Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15), on tracks of 0.48 um in x and 0.42 um in y.

2 Failure
=========

Global routing ended with overflow after 26 rounds, although the die as a whole used 7.5% of its capacity:

.. code-block:: text

   Metal2          548600         81683           14.89%             0 /  2 / 68
   Metal4         1339462        107866            8.05%             0 /  1 /  7
   Total          5983843        450693            7.53%             0 /  3 / 75
   [INFO GRT-9011] Tightest area (374.4, 1958.4) (403.2, 1987.2) um: 89% of what detailed routing can fill

Every overflowing gcell of the congestion report lay between x = 300 and 500 um and y = 1,900 and 2,000 um, where the codec
channel meets the strip of about 100 um between the core edge and bank 3. The nets there were the link FIFO's storage and read
mux. Placed by density alone, the FIFO filled the west end of the channel and ran on up the strip, so its wires climbed the
strip on Metal2 and Metal4, the only vertical layers free beside the banks.

3 Fix
=====

Placement is routability driven (``GPL_ROUTABILITY_DRIVEN = 1``), which swells the cells where the global routes crowd and
spreads the FIFO along the channel. The layer adjustments were left as they were.

.. table:: Global route before and after

   ==========================  ===============  ===============
   Figure                      Before           After
   ==========================  ===============  ===============
   Overflow (tracks)           75               0
   Tightest area               89%              82%
   Setup at global route       +0.24 ns         +0.05 ns
   Hold at global route        +0.10 ns         +0.10 ns
   ==========================  ===============  ===============

Setup at global route is after repair at the slow corner. Detailed routing of the new placement ended with no violations in
three rounds, in 13 s on 8 threads.
