Metal-only change kit
=====================

Release 1.2 added Z to THRESHOLD by a metal-only change on each grade's
routed top: a patch to the released sources, applied by make to a copy, the
patched RTL synthesized with the spare cells' kinds alone, and the logical
difference mapped onto the spare cells of the routed top and routed without
moving a cell of the base. Its record is ``runs/eco_1_2.rst``, and the
release is commit 5b5297d, which still builds and signs off the change from
its own tree.

Since release 1.3 that change is part of ``rtl/``, and the tops are laid
out again from it. The patch, the changed tops' sign-off configurations and
their design descriptions have left the tree. The scripts stay as the
project's kit for a later change made in the metal layers alone:

======================================  ================================================
file                                    work
======================================  ================================================
``eco/rules.mk``                        the patched copy (``make eco-source``), the
                                        comparison of its cases with the released ones,
                                        the check of the changed top's design
                                        descriptions, the model's tests and every run
                                        of the bench in the copy
``flow/sgm_top_eco/``                   synthesis of the patched RTL on the spare kinds,
                                        the logical patch, its mapping onto the spares,
                                        routing of the changed nets alone, the final
                                        stage and the wiring comparison (``make eco``)
``scripts/eco_source.py``               copy, patch, case and description checks
``scripts/net_match.py``,               net names between the synthesized and the
``scripts/def_splice.py``,              routed netlist, the splice of the new wiring
``scripts/def_wire_diff.py``            into the base, and the check that no other net
                                        changed
======================================  ================================================

A later change needs its patch against the released files (``ECO_PATCH``,
written from the repository root with ``a/`` and ``b/`` prefixes, case
folders left out since ``eco-source`` writes them), the changed tops' design
descriptions and sign-off configurations with a ``[frozen]`` section on the
routed base, and the ID words that its ID cases may change, which
``scripts/eco_source.py`` holds for release 1.2 (0x5347_4D01 to
0x5347_4D02). ``make signoff-change ECO_PATCH=FILE`` then runs the steps
that release 1.2 ran in ``make signoff`` (``ECO_STEPS`` in the Makefile),
and every check of the top level has a ``-eco`` twin on the changed top.
Without ``ECO_PATCH`` the targets stop at ``eco-source``.

The spare cells that release 1.2 used (100 of 882 at 1.4 GHz, 95 at
1.5 GHz) are free again in the tops of release 1.3, which are laid out anew
with the same spare-cell rule.
