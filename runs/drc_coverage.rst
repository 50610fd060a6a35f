DRC coverage
============

The sign-off command's drc check runs the kit flow's KLayout deck on a draw of the die's windows, not on the whole die. Its report says so in a note:

.. code-block:: text

   PASS  drc          3 of 3 items passed
           note: the deck ran on 114 of the die's 570 windows; --seed draws others
           note: 186354 markers lie in 14 rules that stock blocks break too, and are not judged

The whole sign-off runs of 7a3dafd and of release 1.0 judged DRC on one such draw, and the README's DRC row said clean without saying so. Further draws were run with ``make drc-seed-N`` (``signoff run signoff/granadilla.toml --only drc --seed N -j 4``), each with its own output folder, on the final layout (the DEF of 7a3dafd).

Windows
-------

The command's output does not list which windows it drew, but each run keeps one GDS file a window (``drc/window*.gds``), cut from the layout with a margin of about 0.6 um. ``checks/drc_coverage.py`` (``make drc-coverage``) reads each file and finds its window on a grid of 30 by 19 windows of 9.8 x 9.68 um over the 294 x 184 um die: a layer whose shapes span 20 um or less names the window whose outline, widened by 1.5 um, holds them all and no other one, and the window with most shapes wins. A file in which the layers name several windows stops the script. The grid is an inference from the 570 windows in the command's note and from the files' outlines; the command does not state it.

Each draw held 114 different windows. Draws overlap far more than independent uniform draws would (seed 2 shared 54 of its windows with seed 1, against 23 expected), and windows over the macros come up far less often than windows with standard cells: after five draws, 16 of the 104 windows that lie wholly over a macro or the keep-out had been checked, against 174 of the 292 windows that hold no macro. How the command weights its draw is not known here.

43 draws were judged: the default draw of the whole sign-off run of e8de152 and seeds 1 to 42. The release run of 2652c86 and the whole run of 7a3dafd found the same 186,354 stock markers as the default draw, so they appear to have checked the same windows. Every draw passed, with no marker in a judged rule. ``make drc-coverage`` over them:

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Draw
     - Result
     - Stock markers
     - New windows
     - Windows so far
   * - whole run
     - pass, 0 markers
     - 186,354
     - 114
     - 114
   * - seed 1
     - pass, 0 markers
     - 192,712
     - 66
     - 180
   * - seed 2
     - pass, 0 markers
     - 184,480
     - 33
     - 213
   * - seed 3
     - pass, 0 markers
     - 187,473
     - 32
     - 245
   * - seed 4
     - pass, 0 markers
     - 185,014
     - 18
     - 263
   * - seed 5
     - pass, 0 markers
     - 184,482
     - 17
     - 280
   * - seed 6
     - pass, 0 markers
     - 201,646
     - 16
     - 296
   * - seed 7
     - pass, 0 markers
     - 197,785
     - 11
     - 307
   * - seed 8
     - pass, 0 markers
     - 186,221
     - 13
     - 320
   * - seed 9
     - pass, 0 markers
     - 196,699
     - 8
     - 328
   * - seed 10
     - pass, 0 markers
     - 177,144
     - 10
     - 338
   * - seed 11
     - pass, 0 markers
     - 199,645
     - 7
     - 345
   * - seed 12
     - pass, 0 markers
     - 176,878
     - 11
     - 356
   * - seed 13
     - pass, 0 markers
     - 200,816
     - 10
     - 366
   * - seed 14
     - pass, 0 markers
     - 186,978
     - 8
     - 374
   * - seed 15
     - pass, 0 markers
     - 192,664
     - 5
     - 379
   * - seed 16
     - pass, 0 markers
     - 189,029
     - 7
     - 386
   * - seed 17
     - pass, 0 markers
     - 185,793
     - 3
     - 389
   * - seed 18
     - pass, 0 markers
     - 178,354
     - 3
     - 392
   * - seed 19
     - pass, 0 markers
     - 193,150
     - 4
     - 396
   * - seed 20
     - pass, 0 markers
     - 190,906
     - 3
     - 399
   * - seed 21
     - pass, 0 markers
     - 181,592
     - 1
     - 400
   * - seed 22
     - pass, 0 markers
     - 197,861
     - 10
     - 410
   * - seed 23
     - pass, 0 markers
     - 185,226
     - 4
     - 414
   * - seed 24
     - pass, 0 markers
     - 197,761
     - 3
     - 417
   * - seed 25
     - pass, 0 markers
     - 181,498
     - 5
     - 422
   * - seed 26
     - pass, 0 markers
     - 183,944
     - 4
     - 426
   * - seed 27
     - pass, 0 markers
     - 197,392
     - 3
     - 429
   * - seed 28
     - pass, 0 markers
     - 192,526
     - 4
     - 433
   * - seed 29
     - pass, 0 markers
     - 195,591
     - 6
     - 439
   * - seed 30
     - pass, 0 markers
     - 190,918
     - 3
     - 442
   * - seed 31
     - pass, 0 markers
     - 175,887
     - 2
     - 444
   * - seed 32
     - pass, 0 markers
     - 182,476
     - 3
     - 447
   * - seed 33
     - pass, 0 markers
     - 190,728
     - 4
     - 451
   * - seed 34
     - pass, 0 markers
     - 191,563
     - 5
     - 456
   * - seed 35
     - pass, 0 markers
     - 194,143
     - 4
     - 460
   * - seed 36
     - pass, 0 markers
     - 186,508
     - 3
     - 463
   * - seed 37
     - pass, 0 markers
     - 188,278
     - 4
     - 467
   * - seed 38
     - pass, 0 markers
     - 191,927
     - 1
     - 468
   * - seed 39
     - pass, 0 markers
     - 175,927
     - 3
     - 471
   * - seed 40
     - pass, 0 markers
     - 193,169
     - 2
     - 473
   * - seed 41
     - pass, 0 markers
     - 198,194
     - 0
     - 473
   * - seed 42
     - pass, 0 markers
     - 195,776
     - 2
     - 475

.. code-block:: text

   windows checked (30 x 19, north at the top):
     #####.######.#.###..##.#.#....
     #.#########.##....###.####....
     ###########.####.#.###.###....
     #.####.####.####..##.#.###....
     ####.#####.######..#.#..######
     #.###.####.#####..#.##########
     ####.#############..#.#.######
     #####..############.########.#
     #.###.########################
     ####.#################.#######
     ####.##.###.##################
     ######.####.################.#
     #####.########################
     ####..############.####.###.##
     #####.#############.##########
     ####.#.##############.#####.##
     ######.###########.###.#####.#
     #.#################.###.######
     #####..####.##################
   FAIL drc coverage 83.3% (475 of 570 windows, goal 95%), 0 runs not passed

The draws reach 83.3% of the die, short of the 95% asked for. Each new draw adds fewer windows (66 for seed 1, 28 over the last ten draws together). Of the 296 windows that hold no macro, 264 have been checked, against 146 of the 170 that lie partly over a macro and 65 of the 88 that lie wholly over one. None of the 16 windows of the keep-out, which hold no shape, has been drawn, so the command may never draw an empty window, and 95% would then leave only 12 other windows unchecked. At the rate of the last ten draws, the 95 windows left would take far more draws than have been run (each draw is about 85 core-minutes, at 45 s a window), and some may never be drawn. Further draws can be added with ``make drc-seed-N``, and ``make drc-coverage`` counts every draw found.

Stock rules
-----------

Markers in 14 rules are counted by the command as ``drc_stock_markers`` and not judged, because stock ASAP7 blocks break them too. Counted once over every window checked:

.. list-table::
   :header-rows: 1
   :widths: 30 20

   * - Rule
     - Markers
   * - ``V7.M8.AUX.2``
     - 430,674
   * - ``V4.M5.AUX.2``
     - 145,026
   * - ``V6.M7.AUX.2``
     - 77,540
   * - ``V5.M6.AUX.2``
     - 46,032
   * - ``V2.M3.AUX.2``
     - 43,668
   * - ``M1.S.2``
     - 13,162
   * - ``LIG.S.4-5``
     - 12,814
   * - ``M4.S.5``
     - 4,000
   * - ``M5.S.5``
     - 1,418
   * - ``LIG.LISD.S.7``
     - 384
   * - ``V0.S.1``
     - 190
   * - ``M4.S.3``
     - 165
   * - ``GATE.S.1``
     - 110
   * - ``M4.S.4``
     - 67

These are counted once over all windows of all draws (775,250 markers). The whole run's draw alone held 186,354.

The meaning of each is the deck's own description. The via rules (``V2.M3.AUX.2`` to ``V7.M8.AUX.2``) want each via exactly as wide as the metal above it, the ``M4.S.3`` to ``M4.S.5`` and ``M5.S.5`` rules set tip-to-tip spacing and parallel run length on adjacent tracks, and the ``M1``, ``LIG``, ``LISD``, ``V0`` and ``GATE`` rules concern layers that the flow draws only inside the kit's cells and, for M1, on the row rails. The router's own checker with the technology LEF's rules found no violation (sign-off routing check, 0 markers).

Not done
--------

Coverage of 95% of the die was not reached (83.3%). The command's output names no window, so the windows were read from its window files, and the grid that they are placed on is inferred. How the command weights its draw was not looked into, and the deck was not run on the whole die, since the project runs no DRC of its own.
