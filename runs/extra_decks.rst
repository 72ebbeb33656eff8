Extra DRC decks on the final layout
===================================

The sign-off configuration leaves the kit's extra DRC rules out (`[decks] extra_rules = false`), as the release bars do for a block of over 10,000 cells, and on the layout before the outline was fixed one of them had not finished after 75 minutes. They were run on their own, from a copy of the committed configuration with `extra_rules = true` and `patience = 6`, pointed at copies of a build's DEF, GDS and synthesized netlist, as `signoff run ... --only drc -j 8` with its own output folder, in the background. This stays out of `make signoff`.

The first run read the layout of commit a8ff0a2. The ECO stage then gained a slew repair (two buffers and three resized cells), so the decks were run again on the layout of commit db6f393, the one that run closure-signoff signed off, built in that run's clean checkout:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1456 s
           pass gds/wires: 0 shapes of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass deck: ran 862 KLayout rules; markers in .../decks_run2/drc
           note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   figures: drc_violations=0

.. list-table::
   :header-rows: 1

   * - Deck
     - Rules
     - Markers (db6f393 / a8ff0a2)
     - Run time, s (db6f393 / a8ff0a2)
   * - main, front end
     - the kit's main rules
     - 0 / 0
     - 217 / 190
   * - main, back end
     - the kit's main rules
     - 0 / 0
     - 189 / 207
   * - main, wells
     - the kit's main rules
     - 0 / 0
     - 150 / 159
   * - extra 0
     - 194 (fill and active-area rules: AFil, Act and others)
     - 0 / 0
     - 1354 / 1563
   * - extra 1
     - LU.a
     - 0 / 0
     - 211 / 282
   * - extra 2
     - LU.d
     - 0 / 0
     - 356 / 454
   * - extra 3
     - LU.d1
     - 0 / 0
     - 413 / 428
   * - extra 4
     - LU.c, LU.c1
     - 0 / 0
     - 860 / 935
   * - extra 5
     - 93 (metal enclosure, fill, via and slot rules)
     - 0 / 0
     - 260 / 254

Every deck finished on both layouts and none left a marker, so nothing needed a fix. Each extra deck runs on one core and the six ran side by side; extra 0, the one that had not finished before, took 23 minutes on the final layout. The whole check took 24 minutes (29 on the first layout). The density rules were not run, as in every sign-off run of the project.

Release 1.1 layout
------------------

The decks were run again in the same way on the routed layout of run record-1.1 (commit 08a33a6),
whose DEF equals that of run release-1.1, with ``-j 4`` and beside the record and release runs:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1732 s
           pass gds/wires: 0 shapes of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass deck: ran 862 KLayout rules; markers in .../decks_run11/drc

.. list-table::
   :header-rows: 1

   * - Deck
     - Markers
     - Run time (s)
   * - main, front end
     - 0
     - 186
   * - main, back end
     - 0
     - 214
   * - main, wells
     - 0
     - 175
   * - extra 0
     - 0
     - 1592
   * - extra 1
     - 0
     - 341
   * - extra 2
     - 0
     - 566
   * - extra 3
     - 0
     - 459
   * - extra 4
     - 0
     - 1094
   * - extra 5
     - 0
     - 300

All nine decks are clean on the release 1.1 layout too. The density rules were not run.

Release 1.2
-----------

The decks were run once more on the ECO's layout of run release-1.2 (final DEF sha256 31d36651...), from
a copy of signoff/gatehouse_crx_mask.toml with ``extra_rules = true`` and ``patience = 6``, pointed at
copies of that run's ECO DEF, GDS and patched netlist, as ``signoff run ... --only drc -j 8`` with its
own output folder:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1297 s
           pass gds/wires: 0 shapes of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass deck: ran 862 KLayout rules
   figures: drc_violations=0

Each of the nine report databases (main front end, back end and wells, extra 0 to 5) holds no marker.
The density rules were not run.

Release 1.3
-----------

Release 1.3 fills every free site with the kit's decap cells, whose Metal1 release 1.1's route stage had taken to break rule M1.b, so the extra decks were run on its layout as well. The layout is the one that `make` builds from commit f0a764a (final DEF sha256 e75afbb6..., the DEF of run release-1.3). A copy of signoff/gatehouse_crx_spare.toml with ``extra_rules = true`` and ``patience = 6`` was pointed at copies of its DEF, GDS and patched netlist and run as ``signoff run ... --only drc -j 4`` with its own output folder:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1646 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   figures: drc_violations=0

.. list-table::
   :header-rows: 1

   * - Deck
     - Markers
     - Run time (s)
   * - main, front end
     - 0
     - 307
   * - main, back end
     - 0
     - 345
   * - main, wells
     - 0
     - 145
   * - extra 0
     - 0
     - 1496
   * - extra 1
     - 0
     - 306
   * - extra 2
     - 0
     - 692
   * - extra 3
     - 0
     - 643
   * - extra 4
     - 0
     - 552
   * - extra 5
     - 0
     - 367

Every deck, main and extra, is clean with the 142,178 decap cells in place, so neither rule M1.b nor any other rule of the kit's decks finds a fault in the decap cells as this flow places them. The run times come from the first and last lines of each deck's log. The density rules were not run.

Release 1.4
-----------

Release 1.4 changes only metal on release 1.3's layout, and the decks were run on it in the same way, from a copy of signoff/gatehouse_crx_metal.toml, on the layout that `make` builds from commit 969bc0e (final DEF sha256 8ce401d7...):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1429 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   figures: drc_violations=0

.. list-table::
   :header-rows: 1

   * - Deck
     - Markers
     - Run time (s)
   * - main, front end
     - 0
     - 281
   * - main, back end
     - 0
     - 320
   * - main, wells
     - 0
     - 142
   * - extra 0
     - 0
     - 1309
   * - extra 1
     - 0
     - 258
   * - extra 2
     - 0
     - 580
   * - extra 3
     - 0
     - 568
   * - extra 4
     - 0
     - 460
   * - extra 5
     - 0
     - 344

Every deck is clean on release 1.4 as well. The density rules were not run.
