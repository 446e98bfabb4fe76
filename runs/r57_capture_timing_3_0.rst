==================================================
R57 Capture Mode Timed on Release 3.0's Layout
==================================================

1 Run
=====

Release 3.0's layout (DEF sha256 fc047904..., as R50) was judged with the ``capture`` mode added, from the capture constraints
``constraints/tcon_capture.sdc``: ``core_clk`` at 11.765 ns from its pad with 0.353 ns of setup and 0.050 ns of hold
uncertainty, ``test_mode`` at 1, ``scan_en`` at 0 and ``rst_n`` at 1. The configuration ``signoff/tcon_top_3_0_capture.toml`` is
release 3.0's with the mode and one crossing entry for the held inputs. The run was
``signoff run signoff/tcon_top_3_0_capture.toml --only timing,crossings --out build/so_capture4`` at commit 43bf9eb~, and
``make capture-timing`` then grouped the paths by the functional clock of each end, on sign-off's parasitics.

2 Result
========

Every timing check and the crossing check passed. The capture figures equal the functional worst cases, so capture does not set
the design's worst slack.

.. table:: Capture mode on release 3.0's layout (ns)

   ==============  ======  ======  ======
   Check           Slow    Typ     Fast
   ==============  ======  ======  ======
   setup           +0.954  +3.571  +4.323
   hold            +0.357  +0.207  +0.121
   output hold     +5.813  +3.581  +2.466
   pulse width     +4.876  +5.230  +5.467
   ==============  ======  ======  ======

The worst setup path is a bank read (bank 4 ``A_DOUT[35]`` into its capture register), the worst hold path the SPI shift
register into a lockup latch. The table gives the paths between functional domains, which are one clock in capture.

.. table:: Paths by launch and capture domain (worst slack, ns)

   =====================  =========  ==========  ==========  =========  =========
   Launch to capture      Endpoints  Setup slow  Setup fast  Hold slow  Hold fast
   =====================  =========  ==========  ==========  =========  =========
   core to core           6,446      +0.940      +7.148      +0.357     +0.135
   link to link           1,234      +5.621      +9.216      +0.418     +0.148
   SPI to SPI             86         +7.470      +9.841      +0.428     +0.150
   link to core           41         +7.438      +9.962      +1.252     +0.451
   core to link           13         +9.269      +10.484     +1.305     +0.541
   SPI to core            33         +9.127      +10.468     +1.161     +0.469
   core to SPI            17         +9.661      +10.728     +0.886     +0.309
   core to panel outputs  27         +7.727      +9.880      +2.690     +1.119
   =====================  =========  ==========  ==========  =========  =========

No path fails, and none has less than +0.30 ns of setup or +0.05 ns of hold, so every crossing is captured at speed and the
masked endpoint list ``constraints/capture_masked_endpoints.txt`` is empty. Each clock mux's test input is taken from the core
tree at a matching arrival (specification, section 3.2), which gives the crossings their hold margin.

3 Not Covered
=============

The run judged release 3.0's netlist, which has none of release 4.0's test logic, so the folds, the bypasses and the observe
registers were first timed in release 4.0's own runs. The path from the ``scan_en`` pad is constant in capture and shift and is
timed in neither (design review, item T6). Reset patterns move ``rst_n`` outside any timed mode, at the shift period.
