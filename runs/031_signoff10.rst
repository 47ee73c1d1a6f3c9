.. ===========================================================================
.. 031_signoff10.rst : whole sign-off of release 1.0's configuration
.. ===========================================================================

=============================================
Run 031: release 1.0's configuration, whole
=============================================

Release 1.0's configuration (``signoff/meknes_lce.toml``) had run only
with ``--only lock,design`` since its shared part moved to
``signoff/lane.toml`` (run 026). Run 031 ran it whole with ``make
signoff-1.0 THREADS=8`` on commit 1155341, on the release 1.0 database
rebuilt at eight threads in this checkout (the same netlist as runs 022,
026 and 027, sha256 2e9f2d8b... of ``build/flow/6_final.v``).

Sign-off ended ``SIGNOFF PASS meknes_lce: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record`` after 85 minutes. Its
figures equal release 1.0's record in ``runs/signoff.csv``, which the run
rewrote with no change: setup +55.1 ps, hold +13.2 ps, power 129.43 mW,
cell area 17,123 um2 and 76,541 synthesized cells. IR drop was 1.59% on
VDD and 1.73% on VSS. The mutants check again left only survivor 17.

The project's checks on ``build/flow`` then passed: product rules 3 of 3,
scan shift 18 of 18 (21,013 flip-flops), the four-state reset check 9 of
9, skew 6 of 6 (core 20.9, 20.5 and 20.1 ps at SS, TT and FF; port
registers 8.6, 9.7 and 10.1 ps from their mean), Vt mix (no SLVT) and the
floorplan check 7 of 7 (54.5% of the L). The report lines are in
``runs/031_signoff10_excerpt.txt``.
