Release 03: release 1.2, release 1.1 rebuilt from a clean checkout with ECO 1 on its top
==========================================================================================

Release 1.2 is release 1.1 with ECO 1 (``runs/eco1-01.rst``). This record covers the run that built it.

The release's levels from a clean checkout
------------------------------------------

Commit ``b053524`` was cloned into an empty folder with an empty ``build/``, and ``make -j 3 -k signoff
SIGNOFF_FLAGS=--release`` ran there from 00:30 to 02:22 UTC (1 h 51 min, peak 19.9 GB). The flow scripts had
changed since release 1.1 only in their report procs (``flow/common/reports.tcl``), and both levels rebuilt byte
for byte: the slice's final DEF and the top's final database equal release-02's. Every release part passed:

.. code-block:: text

   signoff_rfc_slice: exit 0, 1376.21 s
   signoff_rfc_top: exit 0, 1043.78 s
   own_checks: exit 0, 137.14 s
   flat_timing: exit 0, 96.69 s

   SIGNOFF PASS rfc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rfc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing equals release-02's (func SS setup +6.0 ps, hold +17.0 ps; FF hold +3.8 ps in both modes, 0
unconstrained, 0 unannotated).

The ECO's part stopped early in that make: the dump of the patched synthesis ran before the routed slice's LEF
existed (the rule did not name it). It was fixed in ``14b314a``, and the ECO's parts then ran in the same build on
later commits, as the development of ``runs/eco1-01.rst`` went on. The ECO stages in this build ran on ``25ccd13``
(the stage scripts as in ``c93603b``), from 02:57 to 03:33 UTC.

ECO 1 on that build
-------------------

The ECO's stages took 36 minutes from its synthesis to the GDS, and its own scripts passed (``make eco-checks``:
scan shift 40 chains with 33,593 flops, four-state reset check, cell mix, clock report; then flat timing and the
sensor excerpt). ``signoff run signoff/rfc_top_eco1.toml --record`` on ``c93603b`` gave ``SIGNOFF PASS
rfc_top_eco1: 30 passed`` in 19.5 min, and its figures are the ECO's rows of ``runs/signoff.csv`` (``e87230d``).
The figures are in ``runs/eco1-01.rst``.

Then ``signoff run signoff/rfc_top_eco1.toml --release --out build/release/rfc_top_eco1`` on ``e87230d``, which
holds that record: ``SIGNOFF PASS rfc_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults``, with
``record 20 of 20 items passed``, in 24 min. Release 1.2 is that commit.

Hand-off
--------

``make handoff $(make -s handoff-keep)`` on the same build built both folders in 15.5 min (04:02 to 04:18 UTC), with
``flow/handoff.mk`` and ``scripts/handoff/manifest.py`` as committed in the next commit (the manifests read
``e87230d-dirty``, since those two files were copied in before they were committed):

.. code-block:: text

   Manifest build/handoff/manifest.tsv: 73 files at e87230d...-dirty (73 of release 1.1)
   Manifest build/handoff/eco1/manifest.tsv: 73 files at e87230d...-dirty (23 of release 1.1, 50 of release 1.2)

Every read-back passes in both folders: signed inputs, 12 sta sessions each, LEF and GDS of both levels, and the
view check of the top's views at SS and FF. In ``eco1/`` the top's views read back func SS setup +6.4 ps and FF hold
+3.7 ps. The signed-inputs check of ``eco1/`` read the ECO's ``--record`` run (``release False``), because the
``--release`` run wrote to a folder of its own.

Not checked
-----------

- The release 1.2 run is not one ``make signoff`` from a clean checkout in one piece: the release's levels are,
  and the ECO's part ran in the same build on the later commits after its missing prerequisite was fixed.
- The handoff of the ECO reads its ``--record`` run, not its ``--release`` run.
