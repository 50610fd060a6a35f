DRC coverage
============

The sign-off command's drc check runs the kit flow's KLayout deck on a draw of the die's windows, not on the whole die. Its report says so in a note:

.. code-block:: text

   PASS  drc          3 of 3 items passed
           note: the deck ran on 114 of the die's 570 windows; --seed draws others
           note: 186354 markers lie in 14 rules that stock blocks break too, and are not judged

The whole sign-off runs of 7a3dafd and of release 1.0 judged DRC on one such draw, and the README's DRC row said clean without saying so. Further draws were run with ``make drc-seed-N`` (``signoff run signoff/granadilla.toml --only drc --seed N -j 4``), each with its own output folder, on the final layout (the DEF of 7a3dafd). 64 draws were judged in all: the whole run's default draw, seeds 1 to 42 in order, and 21 seeds chosen by the windows they draw. Together they checked 548 of the die's 570 windows (96.1%), every draw clean.

Windows
-------

The command's output does not list which windows it drew, but each run keeps one GDS file a window (``drc/window*.gds``), cut from the layout with a margin of about 0.6 um. ``checks/drc_coverage.py`` (``make drc-coverage``) reads each file and finds its window on a grid of 30 by 19 windows of 9.8 x 9.68 um over the 294 x 184 um die: a layer whose shapes span 20 um or less names the window whose outline, widened by 1.5 um, holds them all and no other one, and the window with most shapes wins. A file in which the layers name several windows, or that has no such layer, stops the script. The grid is an inference from the 570 windows in the command's note and from the files' outlines; the command does not state it.

Some files hold no wiring: only the keep-out's outline, the die outline and one tap cell from the row ends beside the keep-out (at x = 253.2 um, west of it, or at y = 141.2 to 141.8 um, south of it). Files with the same tap cell recur from draw to draw and were the same but for their time stamps where compared (four files of the tap cell at x = 292.8 um). They are most likely the command's windows over the empty keep-out, but a file does not tell which of the 16 it is. Until commit 7791874 the script placed such a file on the window of its tap cell, so that windows (25,16) and (25,17) were counted although only such files had reached them, and the 43 draws in order were said to cover 475 windows where they cover 473. The script now leaves a file whose small layers all lie within 2 um, one cell, unplaced and uncounted, and reports how many there were (26 over all judged draws). A window of the keep-out is therefore never counted as checked here, although the command may have checked some. The script's verdict was FAIL at 83.3% in this record's first revision, and after the change a file holding only the die outline still stops it (tried once on such a file).

Each draw held 114 different windows. Draws overlap far more than independent uniform draws would (seed 2 shared 54 of its windows with seed 1, against 23 expected), and windows over the macros come up far less often than windows with standard cells. How the command weights its draw is not known here.

Draws in order
--------------

The whole run's draw and seeds 1 to 42, in that order. Each draw passed, with no marker in a judged rule. Together they checked 473 windows; the last ten added 27 together.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 16 16

   * - Draw
     - Result
     - Stock markers
     - Window files without wiring
     - New windows
     - Windows so far
   * - whole run
     - pass, 0 markers
     - 186,354
     - 0
     - 114
     - 114
   * - seed 1
     - pass, 0 markers
     - 192,712
     - 0
     - 66
     - 180
   * - seed 2
     - pass, 0 markers
     - 184,480
     - 0
     - 33
     - 213
   * - seed 3
     - pass, 0 markers
     - 187,473
     - 0
     - 32
     - 245
   * - seed 4
     - pass, 0 markers
     - 185,014
     - 0
     - 18
     - 263
   * - seed 5
     - pass, 0 markers
     - 184,482
     - 0
     - 17
     - 280
   * - seed 6
     - pass, 0 markers
     - 201,646
     - 0
     - 16
     - 296
   * - seed 7
     - pass, 0 markers
     - 197,785
     - 1
     - 10
     - 306
   * - seed 8
     - pass, 0 markers
     - 186,221
     - 0
     - 13
     - 319
   * - seed 9
     - pass, 0 markers
     - 196,699
     - 0
     - 8
     - 327
   * - seed 10
     - pass, 0 markers
     - 177,144
     - 1
     - 9
     - 336
   * - seed 11
     - pass, 0 markers
     - 199,645
     - 0
     - 7
     - 343
   * - seed 12
     - pass, 0 markers
     - 176,878
     - 0
     - 11
     - 354
   * - seed 13
     - pass, 0 markers
     - 200,816
     - 0
     - 10
     - 364
   * - seed 14
     - pass, 0 markers
     - 186,978
     - 0
     - 8
     - 372
   * - seed 15
     - pass, 0 markers
     - 192,664
     - 0
     - 5
     - 377
   * - seed 16
     - pass, 0 markers
     - 189,029
     - 1
     - 6
     - 383
   * - seed 17
     - pass, 0 markers
     - 185,793
     - 0
     - 3
     - 386
   * - seed 18
     - pass, 0 markers
     - 178,354
     - 0
     - 3
     - 389
   * - seed 19
     - pass, 0 markers
     - 193,150
     - 0
     - 5
     - 394
   * - seed 20
     - pass, 0 markers
     - 190,906
     - 0
     - 3
     - 397
   * - seed 21
     - pass, 0 markers
     - 181,592
     - 0
     - 1
     - 398
   * - seed 22
     - pass, 0 markers
     - 197,861
     - 1
     - 10
     - 408
   * - seed 23
     - pass, 0 markers
     - 185,226
     - 0
     - 4
     - 412
   * - seed 24
     - pass, 0 markers
     - 197,761
     - 0
     - 3
     - 415
   * - seed 25
     - pass, 0 markers
     - 181,498
     - 1
     - 5
     - 420
   * - seed 26
     - pass, 0 markers
     - 183,944
     - 1
     - 4
     - 424
   * - seed 27
     - pass, 0 markers
     - 197,392
     - 0
     - 3
     - 427
   * - seed 28
     - pass, 0 markers
     - 192,526
     - 0
     - 4
     - 431
   * - seed 29
     - pass, 0 markers
     - 195,591
     - 0
     - 6
     - 437
   * - seed 30
     - pass, 0 markers
     - 190,918
     - 1
     - 3
     - 440
   * - seed 31
     - pass, 0 markers
     - 175,887
     - 1
     - 2
     - 442
   * - seed 32
     - pass, 0 markers
     - 182,476
     - 1
     - 4
     - 446
   * - seed 33
     - pass, 0 markers
     - 190,728
     - 0
     - 4
     - 450
   * - seed 34
     - pass, 0 markers
     - 191,563
     - 1
     - 5
     - 455
   * - seed 35
     - pass, 0 markers
     - 194,143
     - 0
     - 4
     - 459
   * - seed 36
     - pass, 0 markers
     - 186,508
     - 1
     - 2
     - 461
   * - seed 37
     - pass, 0 markers
     - 188,278
     - 0
     - 4
     - 465
   * - seed 38
     - pass, 0 markers
     - 191,927
     - 0
     - 1
     - 466
   * - seed 39
     - pass, 0 markers
     - 175,927
     - 1
     - 3
     - 469
   * - seed 40
     - pass, 0 markers
     - 193,169
     - 0
     - 2
     - 471
   * - seed 41
     - pass, 0 markers
     - 198,194
     - 0
     - 0
     - 471
   * - seed 42
     - pass, 0 markers
     - 195,776
     - 1
     - 2
     - 473

Seeds chosen by their draws
---------------------------

A judged draw took 16 to 23 minutes at ``-j 4`` with three side by side (about 35 s a window). The window files are cut in the first two minutes of a run, before the deck runs on any of them, and a seed draws the same windows every time and at any thread count: seed 42, started again at ``-j 1`` and stopped once its windows were cut, drew the same 114 windows as its judged run at ``-j 4``, in two such runs.

``checks/drc_screen.sh`` (``make drc-screen``) starts the check for one seed with its own output folder, stops it as soon as every window file is written and the deck's first command file appears, reads the windows from the files (``checks/drc_draws.py tiles``) and removes the folder. A stopped run judges nothing, and no window counts as checked from it. Seeds 43 to 326 were screened so, about two minutes of one core each, by a working copy of the script that differed only in its folders; the committed script was run on seed 42 and gave the same list. ``checks/drc_draws.py pick`` (``make drc-pick``) takes, one after another, the screened seed that adds the most windows to those already judged. The seeds were chosen by that rule, in working copies of the script, and run to the end with ``make drc-seed-N``, three at a time. The choice was made in five rounds while screening went on, each from the judged draws and the seeds already running. The first round (seeds 129, 152, 45, 136 and 163) was chosen before the script left windows without wiring unplaced; in the later rounds, the lists of seeds 43 to 223, screened before that change or in the minutes after it, were used without the eight windows beside the keep-out, (25,15) to (25,18) and (26,14) to (29,14), since those could have come from such files. The screened lists of seeds 49, 66, 70, 87, 98 and 119, which such files had stopped or misplaced, were screened again after the change. Seed 56 ran at ``-j 3`` beside the three others, as a margin above 95%.

The chosen seeds, in the order started:

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 16 16

   * - Draw
     - Result
     - Stock markers
     - Window files without wiring
     - New windows
     - Windows so far
   * - seed 129
     - pass, 0 markers
     - 178,445
     - 1
     - 7
     - 480
   * - seed 152
     - pass, 0 markers
     - 195,796
     - 1
     - 6
     - 486
   * - seed 45
     - pass, 0 markers
     - 187,085
     - 1
     - 5
     - 491
   * - seed 136
     - pass, 0 markers
     - 189,352
     - 0
     - 5
     - 496
   * - seed 163
     - pass, 0 markers
     - 194,053
     - 0
     - 5
     - 501
   * - seed 44
     - pass, 0 markers
     - 191,884
     - 0
     - 4
     - 505
   * - seed 74
     - pass, 0 markers
     - 189,271
     - 0
     - 4
     - 509
   * - seed 120
     - pass, 0 markers
     - 185,536
     - 1
     - 4
     - 513
   * - seed 124
     - pass, 0 markers
     - 184,551
     - 1
     - 4
     - 517
   * - seed 235
     - pass, 0 markers
     - 197,032
     - 0
     - 4
     - 521
   * - seed 81
     - pass, 0 markers
     - 192,304
     - 1
     - 3
     - 524
   * - seed 159
     - pass, 0 markers
     - 188,829
     - 1
     - 3
     - 527
   * - seed 227
     - pass, 0 markers
     - 181,650
     - 0
     - 3
     - 530
   * - seed 232
     - pass, 0 markers
     - 196,036
     - 0
     - 3
     - 533
   * - seed 270
     - pass, 0 markers
     - 193,471
     - 0
     - 3
     - 536
   * - seed 278
     - pass, 0 markers
     - 182,845
     - 1
     - 3
     - 539
   * - seed 49
     - pass, 0 markers
     - 183,355
     - 1
     - 2
     - 541
   * - seed 56
     - pass, 0 markers
     - 190,940
     - 1
     - 1
     - 542
   * - seed 71
     - pass, 0 markers
     - 192,606
     - 1
     - 2
     - 544
   * - seed 118
     - pass, 0 markers
     - 192,170
     - 0
     - 2
     - 546
   * - seed 210
     - pass, 0 markers
     - 195,914
     - 2
     - 2
     - 548

Result
------

.. code-block:: text

   windows checked (30 x 19, north at the top):
     ##########################....
     ###############.#########.....
     #########################.....
     ##########################....
     ##############################
     ##############################
     ##############################
     ######.#####################.#
     ##############################
     ##############################
     ##############################
     ##############################
     ##############################
     ##############################
     #####.########################
     ##############################
     ##############################
     ##############################
     ##############################
   26 window files hold no wiring, only one cell from beside the keep-out: not placed, not counted
   PASS drc coverage 96.1% (548 of 570 windows, goal 95%), 0 runs not passed

The 64 judged draws checked 548 of the die's 570 windows, 96.1%, with no marker in a judged rule in any of them. By kind of window: 293 of the 296 that hold no macro, 170 of the 170 that lie partly over a macro, 85 of the 88 that lie wholly over one, and none of the 16 of the keep-out, whose files cannot be placed (see Windows). The six windows outside the keep-out that no judged draw reached are (5,4), (6,11), (15,17), (25,16), (25,17), (28,11).

Stock rules
-----------

Markers in 14 rules are counted by the command as ``drc_stock_markers`` and not judged, because stock ASAP7 blocks break them too. Counted once over every window checked:

.. list-table::
   :header-rows: 1
   :widths: 30 20

   * - Rule
     - Markers
   * - ``V7.M8.AUX.2``
     - 505,757
   * - ``V4.M5.AUX.2``
     - 171,106
   * - ``V6.M7.AUX.2``
     - 90,984
   * - ``V2.M3.AUX.2``
     - 49,873
   * - ``V5.M6.AUX.2``
     - 49,586
   * - ``M1.S.2``
     - 13,167
   * - ``LIG.S.4-5``
     - 12,818
   * - ``M4.S.5``
     - 4,006
   * - ``M5.S.5``
     - 1,432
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

These are counted once over all windows of all judged draws (899,645 markers). The whole run's draw alone held 186,354.

The meaning of each is the deck's own description. The via rules (``V2.M3.AUX.2`` to ``V7.M8.AUX.2``) want each via exactly as wide as the metal above it, the ``M4.S.3`` to ``M4.S.5`` and ``M5.S.5`` rules set tip-to-tip spacing and parallel run length on adjacent tracks, and the ``M1``, ``LIG``, ``LISD``, ``V0`` and ``GATE`` rules concern layers that the flow draws only inside the kit's cells and, for M1, on the row rails. The router's own checker with the technology LEF's rules found no violation (sign-off routing check, 0 markers).

Not done
--------

The command's output names no window, so the windows were read from its window files, and the grid that they are placed on is inferred. The windows of the keep-out are not counted, since their files cannot be placed, and six windows outside it were reached by no judged draw. How the command weights its draw was not looked into, and the deck was not run on the whole die, since the project runs no DRC of its own. The window lists of the judged draws are kept in ``runs/drc_windows.txt`` (``make drc-windows``); the screened lists were used to choose seeds and are not kept.
