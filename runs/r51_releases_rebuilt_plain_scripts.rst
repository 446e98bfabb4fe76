=====================================================
R51 Releases 1.1, 1.2 and 2.0 Rebuilt and Signed Off
=====================================================

1 Runs
======

Two clean clones, each with ``build`` linked to an empty folder, rebuilt the earlier releases with the one set of stage scripts
that release 3.0 also uses (R45), after every change of release 3.0 to the shared scripts, make files and checks:

* ``make derivative-signoff`` (release 2.0) from a clone of commit fecedd6, from 05:22:40 to 06:19:59 (57.3 min, with R55 beside
  it);
* ``make signoff`` (releases 1.1 and 1.2) from a clone of commit 1d84d06, from 06:11:13 to 07:06:48 (55.6 min, with R54 and
  release 3.0's release bars beside it), which ended with exit 0.

The settings that release 3.0 added to the shared scripts (``CLOCK_GATE_TAP_SINKS``, ``CLOCK_MACRO_DELAY_AHEAD``,
``EXTRACTION_SETTINGS``, ``SPARE_GATHER``, ``PICTURE_TITLE``) keep release 1.1's value in ``flow/config.mk``, where they change
nothing. Earlier starts of both runs were stopped to keep the machine's memory for release 3.0's sign-off, and these are the
runs made again from the start.

.. code-block:: text

   signoff: release 1.1 on build/flow
   SIGNOFF PASS tcon_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   equiv-final: PASS build/flow/6_final.odb
   SIGNOFF PASS tcon_top: 31 passed; not applicable: rebuilt, levels, faults
   change-equiv: PASS build/flow_1_2/6_final.odb
   signoff: release 1.1 PASS, release 1.2 PASS

   SIGNOFF PASS tcon_top_2_0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   derivative-equiv: PASS build/flow_2_0/6_final.odb
   check-spares                 FAIL
   derivative-signoff: release 2.0 PASS

2 Identity
==========

Every stage's DEF equals the reference build's, as R45 found; the final DEF files have these SHA-256 sums:

.. table:: Final DEF files of the rebuilt releases (R51)

   =======  ================================================================  ===================
   Release  SHA-256 of 6_final.def                                            Equal to
   =======  ================================================================  ===================
   1.1      168efc2c895896d14c18bb93ca500a3e1e49f07152c647aaf67ff1742c4dc87d  R18, R35, R43, R45
   1.2      4f5dc333711fd504dfd1686d3864b3e5cdc0d7f65e825a80dc73926e9a9297a1  R23, R26, R43, R45
   2.0      b8bf936cdf83b49adb3dad0df3ea3f8fb232130df6b72f5b3a9888881fe64265  R39, R45
   =======  ================================================================  ===================

The floorplan, placed, clock tree and routed DEF files of releases 1.1 and 2.0 also equal R45's. Neither clone had a local change
after its run: the figures that ``--record`` wrote into ``runs/signoff.csv`` and release 1.1's routed picture equal the committed
ones. Release 2.0's clock tree check on sign-off's parasitics gave its figures of R39 again (skew 0.269 ns, tap spread 0.254 ns,
link insertion 2.074 ns).

3 The miss of release 2.0
=========================

Every own check of release 2.0 passed with its planted fault but the spare check, whose group spread, added for release 3.0 (R47),
finds release 2.0's group 20 split: 12 cells at its centre and 8 in the north band, 416.4 um away, as on R39's layout. Release 2.0's
masks are released and identical here, so the miss stays, and ``make derivative-signoff`` ends with status 2 for it while its
sign-off ends in SIGNOFF PASS. Release 3.0 mends the cause in its placement (R49).
