==========================================
Lifetime Fitter Respin Sources
==========================================

1 Patches
=========

The metal-only respin keeps the frozen sources of the base as they are, so
that make rebuilds the base database exactly. Its changes to the RTL, the
reference model, the testbench and the cases are held here as two patches for
``patch -p1``, which are applied in turn to a copy of the sources. The second
patch applies on top of the first, because both regenerate the same case
files. The patches are listed below.

========================  ==========================================================
Patch                     Content
========================  ==========================================================
change1_weight_floor      FLOOR of count_floor raised to 2, WEIGHT_FLOOR = 2 in the
                          model, a numeric pixel with bins of 0 and 1 counts, the
                          cases regenerated, and the testbench's case folder taken
                          from +cases
change2_clamp_flag        bit 62 of the second beat driven by the release entry's
                          clamp flag, RESULT_CLAMP in the model, a check that the
                          clamp case reaches both D_MIN and D_MAX, the cases
                          regenerated, and the testbench's check of bit 62 against
                          clamped.hex
========================  ==========================================================

The cases of each patch are written by ``python3 model/make_cases.py`` in the
patched copy. A patch that needs changing is made again from a copy in which
the change has been edited and the cases regenerated, as ``diff -ruN`` of the
two trees with the paths a/ and b/.

2 Make Targets
==============

The targets below work under build/respin and build/signoff and never write
the frozen sources.

============  ===================================================================
Target        Action
============  ===================================================================
respin-src    copies rtl, model, tb, tests, designs and design.json to
              build/respin/src, applies both patches with no fuzz, rewrites the
              copy's design files to point into it (with +cases on every bench
              run), and runs the model's self-test and the case check there
respin-bench  every bench run of both levels on the patched RTL, by the
              configurations signoff/fitter_respin.toml and
              signoff/fitter_lane_respin.toml
respin-cross  the base testbench and cases on the base RTL with the RTL part of
              one patch alone, the numeric run for change 1 and the clamp run for
              change 2. Each run must fail on a result beat, and the target fails
              otherwise
respin-synth  synthesis of both levels of the patched RTL under
              build/respin/synth, for the equivalence proofs of the respin
============  ===================================================================

The test target runs respin-src, respin-bench and respin-cross after the base
bench.
