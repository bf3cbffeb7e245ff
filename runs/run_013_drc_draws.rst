Run 13: DRC over further draws of windows
==========================================

The sign-off DRC cuts the die into 667 windows of about 10 um (29 columns
by 23 rows) and runs the kit's deck on a fifth of them, 134, drawn at
random with a bias to windows that hold many signal wires. A whole sign-off
run draws with seed 0. To judge more of the die, the drc check was run
again on the signed-off layout of run 12 (commit 07d5802) with seeds 1 to 8,
each with its own output folder (``make drc-draws``, which runs
``signoff run signoff/ilr.toml --only drc --seed N --out build/signoff-drc-sN``
for each seed and then ``scripts/drc_windows.py``). The script finds the
window of each clipped layout that the check wrote, counts the windows of
every draw and of all draws together, and maps those that no draw judged.

Results
-------

.. code-block:: text

   draw                               windows   new union  share markers  stock
   signoff-full                           134   134   134  20.1%       0  52550  pass
   signoff-drc-s1                         134    66   200  30.0%       0  54523  pass
   signoff-drc-s2                         134    47   247  37.0%       0  50491  pass
   signoff-drc-s3                         134    27   274  41.1%       0  53368  pass
   signoff-drc-s4                         134    21   295  44.2%       0  53639  pass
   signoff-drc-s5                         134    16   311  46.6%       0  54658  pass
   signoff-drc-s6                         134    25   336  50.4%       0  52610  pass
   signoff-drc-s7                         134    16   352  52.8%       0  52642  pass
   signoff-drc-s8                         134    14   366  54.9%       0  54086  pass

   366 of 667 windows judged, 301 never (223 of them over a bank)

Every draw passed: no marker of a rule that stock blocks keep, and the GDS
agreed with the database in every wire, via and cell. The stock markers
(50,491 to 54,658 a draw) lie in the rules that the check does not judge
because stock blocks break them too, and they change with the windows drawn.
Each draw took 6.5 to 17 minutes, two or three side by side.

Coverage grew from 20.1% to 54.9% and slowed to 14 to 25 new windows a
draw, because the bias keeps drawing the dense windows again. The die was
therefore not covered, and the draws were stopped after eight further
seeds.

Windows never judged
--------------------

Map of all draws, north at the top, one character a window (``#`` judged,
``.`` never judged, ``b`` never judged and over a bank):

.. code-block:: text

    211 b#bb#bbbbbbb###bbbbb###..##..
    201 b#####bb#bb#.b#bb#bb#.##.#.#.
    192 bbbb#bbb##b#.##bbbb#########.
    182 #bb#.###bbbb.bb#bb#bb######..
    172 #bbb.#bb##b#.bbbbbbbb###.####
    163 bbbb.#bbbbb##bb#bbbb####.####
    153 bbbb#bb#bbb#.#b##bbb####.####
    144 bbb#.#bbbbb###b#bb#b#########
    134 bbbb.#bbbb#####b##bb#########
    125 ##....###.###################
    115 .#.##.##################.####
    105 .#.#...#####################.
     96 .##..#.##.##################.
     86 ##...#...#.##################
     77 bbbb.##bbbb####b#bb#####.####
     67 bb#b##b#b#bb##b##bbb#########
     57 bbbb.b#bbbb#.bbbbbbb####.####
     48 bbbb.#bbbbb#.#bb#bbbb###.####
     38 #b##.#b#bb##.#bb#############
     29 b#b#.#bbbb#b######b#b#####.##
     19 bbbb.#bb#bb###bbbbbb#.####.##
     10 b#b###bbbbb##b##bbbb#..#.....
      0 bbbb.#b#bbbb##bb#bbbb.###..##

Of the 301 windows that no draw judged:

- 223 lie over the banks. The banks have no layout in the kit, so these
  windows hold only the power grid over the macros, the macros' pin
  shapes and the few signal wires that cross on M6 and M7.
- 24 lie in the bank rows but off the banks: the 18 um channels between
  facing banks (columns at about 45 um and 120 um) and the gaps at the
  ends of the rows.
- 24 lie at the west end of the middle band, west of 90 um, where the
  packer and the base-layer ports are.
- 26 lie in the east quarter: the north-east corner above lane 3, the
  south-east corner with the AHB slave and the clock entry, and single
  windows along the east strip.
- 4 lie elsewhere in the middle band.

What was not checked
--------------------

45.1% of the die was never judged by the deck. The windows left are those
with the fewest signal wires, and the rules that such windows can break
(spacing and enclosure of the power grid's straps and via stacks, and of
the fill and tap cells) are the same in the windows that were judged,
because the grid and the rows repeat over the whole die. That argues for
them but does not check them. No other run of the deck was made: the
project does not run the kit's deck itself, since sign-off's drc check is
the only DRC of the project.
