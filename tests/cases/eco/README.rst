ECO cases
=========

The top's ECO stage (``flow/top/eco.tcl``) is tested on ORFS's gcd for
ASAP7, which ``make eco-selftest`` routes with the stock flow on first use
(about three minutes on four threads). The stage then reads gcd's
``5_2_route.odb`` in place of the routed top, with the variables below, and
repairs hold with a margin, so that hold buffers are added to a routed block
that has no hold violations of its own. With 70 ps the new cells fit
between the unchanged ones, which stay locked. With 80 ps they do not, and
the stage legalizes again with every cell free, so that some unchanged
cells move and their nets are routed again.

==================== =======================================================
Variable             Use
==================== =======================================================
``ECO_INPUT``        routed database, ``route.odb`` of the top by default
``ECO_OUTPUT``       database written, ``eco.odb`` of the top by default
``ECO_TIMING``       script that reads the views and constraints in place of
                     the top's, and defines ``use_mode``, ``repair_hold``,
                     ``report_top_timing`` and ``report_partition_clocks``
``ECO_EDIT``         script of hand edits, sourced ahead of the repairs; it
                     lists the nets that it changes in ``eco_edited_nets``,
                     which the stage then estimates (the top's flow gives
                     none)
``ECO_SDC``          constraints that ``block_timing.tcl`` reads
``ECO_LIBS``         macro views that ``block_timing.tcl`` reads at both
                     corners
``ECO_HOLD_MARGIN``  hold margin in ps that ``block_timing.tcl`` repairs to
``ECO_SETUP_MARGIN`` setup margin in ps of the setup repair, 25 by default
``ECO_SLIM_SETUP``   setup slack in ps under which a hold buffer is slimmed,
                     30 by default
``ECO_SLIM_HOLD``    hold slack in ps that a slimmed buffer must leave on
                     every path through it, 10 by default
==================== =======================================================

``gcd.sdc`` clocks gcd at 1,200 ps, so that the slow corner misses setup by
only 74 ps and the setup repair changes little. The stage must end with a
routed database and no routing violation.

``wires.tcl`` writes every net of a database with its pins, their cells'
places and masters, and its wire shapes. ``compare_wires.py`` counts as
untouched every net that was wired in the input and has the same pins on
unmoved, unchanged cells in the result. It passes when none of these nets
is left without a wire and at least 95% of them keep exactly their shapes.
The detailed router may reroute a few untouched neighbours while it clears
violations, so the rule is not 100%.

=========== ============================================== ==================
Case        Result compared                                Expected
=========== ============================================== ==================
eco         the stage's ``eco.odb``, hold margin 70 ps     PASS
eco_moved   the stage's ``eco.odb``, hold margin 80 ps     PASS
reroute_all the input with every net routed again from new FAIL, share kept
            guides (``reroute_all.tcl``)
unwired     ``eco.odb`` of eco with every twentieth wire   FAIL, nets without
            dropped (``unwired.tcl``)                      wires
=========== ============================================== ==================

Note that routing every net again from the input's own guides gives exactly
the input's wires on gcd, so ``reroute_all.tcl`` routes the nets globally
again with a layer adjustment of 0.5 first.

Two cases check that the stage stops on bad input before it writes a
database: ``eco_bad_marker`` gives it a marker report naming a net that gcd
does not have (``markers_bad.rpt``), and ``eco_bad_edit`` gives it a hand edit
(``bad_edit.tcl``) on a cell that gcd does not have.
Both must stop with their own message.

The case ``eco_slim`` runs the stage again on eco's ``eco.odb``, whose hold
buffers were added for a margin of 70 ps, with every hold buffer a candidate
for slimming (``ECO_SLIM_SETUP`` of 100,000 ps), ``ECO_SLIM_HOLD`` of 75 ps
and no hold margin. It passes when buffers are slimmed, each keeps 75 ps of
hold, at least one needs a hold cell in place of BUFx2, and the routed
result keeps at least 65 ps of hold at FF (70.4 ps before).
