=====================================================
R01 First Synthesis and the Sizing Parameter
=====================================================

1 Run
=====

The whole design was synthesized at the slow corner against ``constraints/tcon_func.sdc`` (``make synth``, 8 threads) once for
each accepted value of ``CANDIDATES_PER_PASS``, from commit 7a9164b with only the package parameter changed. Units are kept as
modules so that cells count by unit. The counts include the 75 pads and exclude nothing else.

2 Cells by unit
===============

The table gives the cells and registers of each unit at the three values.

.. table:: Cells by unit

   ==================  ========  ========  ========
   Unit                2         4         8
   ==================  ========  ========  ========
   frame_encoder       10,327    9,262     8,375
   link_fifo           5,337     5,367     5,458
   overdrive           3,220     3,209     3,208
   frame_control       2,502     2,497     2,508
   pixel_unpack        2,277     2,254     2,303
   dimming             2,211     2,216     2,215
   frame_store         1,828     1,818     1,866
   prev_decoder        1,714     1,741     1,821
   scan_decoder        1,775     1,743     1,796
   reg_file            943       946       946
   panel               657       661       668
   link_rx             488       489       486
   spi_slave           239       243       243
   mbist               52        52        52
   clock_reset         30        30        30
   core glue           459       449       442
   pads                75        75        75
   Total               34,134    33,052    32,492
   ==================  ========  ========  ========

3 Decision
==========

The value nearest 31,000 cells is 8, at 32,492 cells (4.8% over), so ``CANDIDATES_PER_PASS`` is set to 8.

The parameter moves the size far less than the plan expected. A group must be accepted every 8 cycles at every value, so the
encoder must run 8 candidates x 7 pixels x 3 channels = 168 DPCM steps in 8 cycles whatever the value, which is 21 steps a
cycle. The value only trades step units between lanes and passes. At 8, every lane's step is a constant, which makes it the
smallest and fastest encoder. At 2, the four-step chain in one cycle misses a 7 ns stage budget by 0.8 ns in the encoder's own
synthesis.

The link FIFO is the second largest unit, because its 32 entries of 33 bits are flops as the plan requires.

4 Open
======

Synthesis estimates that ``core_clk`` is missed by 2.3 ns (FLOW-040 in the tool log), with the worst path in the second stage of
the self-refresh decoder, which rebuilds pixels 4 to 7 in one cycle. The placed design meets ``core_clk`` (see R02), so the
estimate is pessimistic, but the path is the first to look at if the routed design misses.
