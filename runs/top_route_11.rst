Top route 11: the grid strap at the north-west corner, and M3 spacing at short edges (runs 36 to 38)
===================================================================================================

The routed top of commit ``4d85257`` broke two of the kit's rules at the
core's north-west corner, which signoff's drc check did not read because
its draw of 273 of the top's 1,363 windows missed that corner:

::

   M7.W.1    Min. horizontal width of M7 : 32nm, at (0.279, 284.667) um
   V7.AUX.1  V7 must be inside M7 and M8, at (0.267, 285.312) um and others

Cause
-----

pdngen repaired the strip between ``u_bank0``'s halo and the core's west
edge with an M7 VDD strap 18 nm wide. The top's grid stage of ``4d85257``,
built again on the partitions of that commit (run 36, first step), held it:

::

   S VDD M7 0.27 281.823 0.288 287.511 shape=STRIPE
   S VDD via7_8_18_1800_23_1_78_78 0.252 285.27 0.306 287.07 shape=STRIPE
   [WARNING PDN-0110] No via inserted between M6 and M7 at (0.2700, 281.8240) - (0.2880, 282.1100) on VDD

The via array's V7 cuts are 32 nm wide on an M7 box of 18 nm. No M6 via
reached the strap, so it added nothing to the grid. On budget abstracts the
top's outline is smaller (n = 1056, 456.192 x 285.120 um), the grid offsets
differ, and no strap below minimum width is drawn, so CI could not show
this.

Fix and checks
--------------

The top's grid stage now removes every strap below its layer's minimum
width with its vias, then runs ``check_power_grid`` on VDD and VSS (commit
``b79ca5a``). ``check-top`` gained a grid check over the whole die: every
strap and via metal at least its layer's minimum width, every cut inside
metal of its net on both its layers. On the grid of ``4d85257`` it fails:

::

   check_top: grid     FAIL 3 faults: VDD M7 strap 0.018 um wide at (0.270, 281.823), VDD via via7_8_18_1800_23_1_78_78 has M7 metal 0.018 um wide, VDD via via7_8_18_1800_23_1_78_78 cut outside M7 at (0.263, 287.012)

The kit's deck never reports some spacing rules at short edges, so the own
deck ``signoff/rules/short_edges.drc`` measures them on every level's whole
GDS, through the drc check (commit ``ab6996b``). On the partitions of
``4d85257`` it finds only M3.S.2:

================  ===========  ==================================================
Level             M3.S.2       Where
================  ===========  ==================================================
fdb_bank          904          signal M3 wire 21 nm from a grid stack's M3 pad
fdb_tree          760          the same
crinoid_fdb       1,387 more   the top's own stacks (3,051 with the partitions')
================  ===========  ==================================================

Each grid via stack from the M2 rails to the M5 straps leaves an M3 pad of
90 x 34 nm. Its 34 nm edges are short edges, so the kit asks 25 nm from
them to a longer edge, while the technology LEF gives the router only
M3's 18 nm. M2, M4 to M9 and the other rules measured nothing.

Run 36
------

The top of commit ``b79ca5a`` on the partitions of ``4d85257`` (built
again from that commit, equal to run 35's), from the grid stage to GDS at
the flow's thread counts. The grid stage printed:

::

   pdn: removed a VDD M7 strap 0.018 um wide from (0.270, 281.823) to (0.288, 287.511)

The global route converged after 14 extra iterations and left 7 gcells over
after the incremental route, as in run 35. The detailed route ended with 0
violations, and the ECO stage touched 230 nets and routed them to 0
violations (1,267 s). Its flow is that of commit ``17a3048`` and later:
``make top-gds`` in its build folder at ``17a3048`` finds every stamp
current.

The whole sign-off runs of the three levels ran side by side on commit
``17a3048``, with the pending rows of M3.S.2. Both partitions repeated run
35's figures (bank setup +78.4 ps, hold +4.1 ps; tree +69.2 and +10.6 ps)
and ended OPEN:

::

   SIGNOFF OPEN fdb_tree (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN fdb_bank (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults

The top's first run read setup +9.6 ps at SS and hold +6.3 ps at FF, with
every timing, electrical, clock, IR, LVS and routing check passed, but it
failed two checks that read the partitions' own runs while those were still
running and had emptied their folders:

::

   fail fdb_bank: no run of its own has judged this GDS; see 'signoff help levels'
   fail power_mw: 16.381, recorded as 253.51 (within 5.07)
   SIGNOFF FAIL crinoid_fdb (not signed off): 27 passed; failed: levels, record; open: drc; not applicable: frozen, antenna, rebuilt, faults

A second whole run of the top on commit ``81e8183``, after the partitions'
runs had ended, passed levels' reading and the record (power 253.5 mW), and
caught both planted faults:

::

   SIGNOFF OPEN crinoid_fdb (not signed off): 29 passed; open: drc, levels; not applicable: frozen, antenna, rebuilt

``signoff run signoff/crinoid_fdb.toml --only drc --seed 12``, whose draw
covers the north-west corner, ran the kit's deck there with no marker
beyond the stock rules, and no M7.W.1 or V7.AUX.1 marker anywhere in its
273 windows. ``check-top`` on the final database passed every check, the
grid among them:

::

   check_top: grid     PASS 18613 straps and 53497 vias, metal at least minimum width, every cut inside metal

Scan shift, flat timing, SLVT share and four-state were not run on run 36.

Run 37
------

``make signoff`` from a clean clone of ``d94bc1c``, which adds an M3
obstruction 7 nm around every grid stack pad at every level
(``pdn: M3 kept 7 nm clear of 6767 via stack pads`` in the bank, 10,605 in
the tree). Both partitions, fdb_bank 10 and fdb_tree 10, routed to 0
violations:

===========  ==============  ==============  ==============  ===========
Partition    Setup at SS     Hold at FF      Wire            M3.S.2
===========  ==============  ==============  ==============  ===========
fdb_bank     +79.6 ps        +4.0 ps         175,355 um      0
fdb_tree     +47.4 ps        +11.4 ps        188,338 um      0
===========  ==============  ==============  ==============  ===========

fdb_bank's whole sign-off run gave SIGNOFF PASS (29 checks). fdb_tree's
failed only its record check (``setup_slack_ns: 0.047441, recorded as
0.069223 (within 0.02)``), and a whole run with ``--record`` then gave
SIGNOFF PASS (28 checks). The top's global route did not converge: after
171 extra iterations, with the router dropping the non-default rule of one
clock net after another, it still had overflow, and the run was stopped.
Its placement differed from run 36's (158 against 122 of 668 command data
registers moved to the tree's channel).

Run 38
------

The same build without the top's own obstructions (commit ``0e8decd``),
from the grid stage. The placement repeated run 37's (158 of 668), so the
changed partition views, not the top's obstructions, had moved it, and the
global route went the same way: 47 extra iterations and a clock rule
dropped when it was stopped. Commit ``17a3048`` takes the obstructions out
of the partitions again, so the flow is the one that routed in run 36, and
M3.S.2 stays in ``signoff/pending`` at every level.

What this leaves
----------------

M3.S.2 is not met at any level. The keep-out is a fix at the cause for the
partitions, and the top needs its placement on those views brought back
into a routable shape (the congestion map of run 37's global route was not
read) before it can carry the keep-out too. The full-die checks for the
strap fault and for spacing at short edges run in every ``make signoff``.
