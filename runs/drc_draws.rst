DRC draws
=========

Windows and markers of each sign-off DRC draw, as ``scripts/drc_windows.py``
lists them from the run's folder. A window is given by its centre, in um
from the die's lower left corner, rounded to 1 um. ``make drc-union`` counts
the windows that the draws of the released layout (sections titled with
commit dfe5900) have judged together, by the cell of the 29 by 21 grid over
the die that each centre falls in.

The draws of seed 6 and later ran on the layout that ``make gds`` rebuilt
from a clean checkout of 470fce9 on a new machine. ``make layout-digest``
gave for its files:

::

  0c0434798028b65c20c26f5997171d5a4f46a8baa91c58e76e47cec2ba01ea32  6_final.def
  9e2cbd92051becec84a5ff2c8da39f4e216956035164c4f95dfe284a8901b3f3  6_final.v
  c1826e5fe39b0d3daea64c647b365e48337afb575a13d12de3e5c5c5dc5a4fee  6_final.gds without its write times

The GDS carries the time it was written in its library and cell headers, so
its plain digest changes with every build. The whole ``make signoff`` run of
0673674 rebuilt the same three digests from a clean checkout.

Seed 11, layout of commit 72444ba
---------------------------------

::

  windows 122
  centres um
    (6,84) (6,113) (6,35) (6,44) (6,54) (15,54) (15,74) (15,44) (15,143) (15,64)
    (25,143) (25,163) (25,84) (25,6) (35,103) (35,64) (45,6) (45,15) (45,192) (45,25)
    (45,34) (45,84) (45,153) (45,113) (45,54) (54,25) (55,103) (55,44) (55,54) (55,172)
    (64,192) (64,201) (64,182) (64,143) (74,123) (74,153) (74,103) (84,182) (84,143) (84,103)
    (84,123) (93,6) (94,84) (94,103) (104,182) (104,94) (104,172) (114,153) (116,74) (124,192)
    (124,94) (124,44) (124,103) (134,153) (134,123) (134,84) (134,143) (134,64) (134,103) (134,113)
    (134,163) (134,172) (134,54) (141,6) (141,15) (144,64) (144,143) (154,182) (154,64) (154,113)
    (154,103) (154,123) (154,94) (164,94) (173,34) (173,153) (173,103) (173,74) (173,123) (173,143)
    (173,162) (173,44) (173,84) (173,94) (183,94) (183,54) (183,15) (183,6) (193,6) (193,54)
    (193,84) (193,94) (203,182) (203,74) (203,84) (203,94) (212,153) (213,172) (213,182) (213,192)
    (213,25) (213,201) (223,25) (242,64) (242,143) (242,162) (242,153) (242,133) (242,103) (243,6)
    (243,172) (243,192) (273,15) (273,182) (273,172) (273,94) (273,113) (281,192) (281,74) (281,94)
    (281,25) (282,172)
  drc pass, judged markers 0, markers in the stock rules 197542
  markers listed 197542
    GATE.ACTIVE.S.4 1
    LIG.LISD.S.7 56
    LIG.S.4-5 7579
    M1.S.4-5 7453
    M4.S.3 129
    M4.S.4 81
    M4.S.5 2831
    M5.S.5 477
    V0.S.1 17
    V2.M3.AUX.2 102209
    V4.M5.AUX.2 39
    V5.M6.AUX.2 53462
    V6.M7.AUX.2 23208

Release 1.0 run's own draw, layout of commit dfe5900
----------------------------------------------------

::

  windows 122
  centres um
    (6,64) (15,113) (15,44) (15,74) (15,35) (15,143) (15,25) (25,54) (25,153) (25,163)
    (25,123) (25,113) (35,15) (35,44) (35,54) (35,133) (45,123) (45,192) (45,25) (45,74)
    (55,84) (55,34) (64,94) (64,103) (74,133) (74,103) (74,94) (74,143) (84,143) (84,182)
    (85,84) (94,103) (94,123) (104,153) (104,192) (114,133) (114,143) (114,153) (114,172) (114,163)
    (116,54) (116,64) (124,25) (124,34) (124,162) (124,84) (124,192) (124,182) (132,6) (134,162)
    (144,46) (144,74) (144,192) (144,143) (144,133) (144,182) (154,123) (154,113) (154,172) (156,34)
    (164,64) (164,74) (164,94) (164,123) (164,172) (164,44) (164,192) (164,201) (164,15) (173,201)
    (173,15) (173,74) (173,192) (173,54) (173,84) (173,94) (173,172) (183,133) (183,163) (183,54)
    (183,153) (183,44) (183,192) (183,64) (183,35) (193,153) (193,163) (193,103) (193,44) (193,143)
    (193,54) (203,54) (203,133) (203,123) (203,143) (223,25) (223,15) (233,182) (233,192) (233,172)
    (234,94) (234,84) (235,143) (235,133) (235,163) (242,113) (242,44) (242,54) (242,64) (243,172)
    (243,192) (243,25) (253,174) (263,15) (273,94) (273,54) (273,113) (281,192) (281,44) (281,94)
    (281,143) (282,153)
  drc pass, judged markers 0, markers in the stock rules 197665
  markers listed 197665
    GATE.S.1 22
    LIG.LISD.S.7 44
    LIG.S.4-5 7955
    M1.S.4-5 7821
    M4.S.3 181
    M4.S.4 99
    M4.S.5 2594
    M5.S.5 374
    V0.S.1 16
    V2.M3.AUX.2 102162
    V4.M5.AUX.2 321
    V5.M6.AUX.2 52429
    V6.M7.AUX.2 23647

Seed 2, layout of commit dfe5900
--------------------------------

::

  windows 122
  centres um
    (6,64) (6,113) (15,94) (15,44) (15,74) (25,143) (25,163) (25,113) (35,6) (35,84)
    (35,94) (35,172) (45,123) (45,64) (45,113) (45,163) (45,172) (45,201) (45,44) (45,25)
    (45,34) (45,84) (55,25) (55,113) (55,34) (55,172) (63,25) (64,103) (74,103) (74,153)
    (74,113) (74,162) (74,123) (84,113) (84,103) (84,182) (86,54) (93,74) (94,94) (94,162)
    (94,182) (104,172) (114,133) (114,192) (114,143) (114,172) (114,94) (114,201) (116,25) (124,192)
    (132,25) (134,44) (134,172) (134,64) (134,192) (134,84) (134,133) (134,94) (144,54) (144,123)
    (144,201) (154,123) (154,113) (154,172) (154,64) (154,54) (156,25) (164,103) (164,113) (173,182)
    (173,54) (173,84) (173,94) (173,143) (173,172) (183,54) (183,103) (183,143) (183,44) (183,94)
    (183,35) (193,94) (193,182) (193,172) (193,123) (193,35) (193,192) (193,54) (203,54) (203,143)
    (203,172) (203,34) (212,54) (213,34) (213,182) (223,25) (223,174) (223,33) (223,182) (233,182)
    (233,34) (234,103) (234,94) (234,123) (235,143) (235,74) (242,94) (242,113) (242,153) (242,143)
    (243,6) (243,34) (263,173) (263,44) (273,84) (281,123) (281,192) (281,44) (281,84) (281,133)
    (281,172) (282,153)
  drc pass, judged markers 0, markers in the stock rules 192494
  markers listed 192494
    LIG.LISD.S.7 4
    LIG.S.4-5 7843
    M1.S.4-5 7717
    M4.S.3 161
    M4.S.4 79
    M4.S.5 2558
    M5.S.5 372
    V0.S.1 3
    V2.M3.AUX.2 99178
    V4.M5.AUX.2 333
    V5.M6.AUX.2 51175
    V6.M7.AUX.2 23071

Seed 3, layout of commit dfe5900
--------------------------------

::

  windows 122
  centres um
    (6,84) (15,94) (15,182) (25,74) (25,44) (25,25) (25,133) (35,25) (35,44) (35,84)
    (35,153) (35,34) (45,113) (45,153) (45,34) (45,74) (45,84) (45,94) (55,94) (55,123)
    (55,133) (55,34) (55,172) (64,133) (64,94) (74,143) (74,113) (84,182) (86,74) (93,54)
    (94,153) (94,162) (104,172) (104,192) (114,172) (116,54) (124,162) (124,44) (124,74) (124,84)
    (124,192) (134,162) (134,182) (134,153) (134,54) (134,74) (144,64) (144,84) (144,113) (144,123)
    (144,133) (144,172) (154,84) (154,113) (154,74) (154,172) (164,74) (164,103) (164,133) (164,113)
    (164,143) (164,192) (173,123) (173,133) (173,74) (173,54) (173,163) (183,15) (183,74) (183,54)
    (183,113) (183,123) (183,143) (183,182) (183,192) (193,172) (193,123) (193,35) (193,192) (193,54)
    (203,44) (203,94) (203,133) (203,113) (203,172) (212,163) (213,172) (213,25) (223,6) (233,15)
    (234,103) (234,113) (234,94) (234,123) (235,74) (242,94) (242,113) (242,133) (242,74) (242,54)
    (242,64) (243,34) (243,15) (243,192) (253,33) (253,25) (253,182) (253,201) (263,182) (263,201)
    (273,192) (273,172) (273,74) (273,103) (273,123) (273,64) (273,143) (273,54) (273,113) (281,182)
    (281,172) (281,143)
  drc pass, judged markers 0, markers in the stock rules 199233
  markers listed 199233
    GATE.S.1 44
    LIG.LISD.S.7 36
    LIG.S.4-5 7848
    M1.S.4-5 7716
    M4.S.3 198
    M4.S.4 102
    M4.S.5 2828
    M5.S.5 456
    V0.S.1 12
    V2.M3.AUX.2 102734
    V4.M5.AUX.2 258
    V5.M6.AUX.2 53426
    V6.M7.AUX.2 23575

Seed 4, layout of commit dfe5900
--------------------------------

::

  windows 122
  centres um
    (6,44) (6,103) (6,113) (15,103) (15,113) (15,94) (15,133) (15,64) (15,192) (25,182)
    (25,163) (25,64) (25,103) (25,113) (35,6) (35,44) (35,54) (35,94) (45,172) (45,103)
    (45,25) (45,6) (45,94) (54,6) (55,15) (55,182) (55,34) (64,15) (64,113) (74,153)
    (84,153) (84,162) (84,103) (84,182) (86,35) (94,162) (94,182) (94,172) (94,192) (104,182)
    (104,153) (104,123) (104,113) (114,123) (114,182) (116,44) (124,201) (124,103) (124,34) (124,74)
    (124,182) (124,143) (132,25) (134,133) (144,64) (144,84) (144,113) (144,143) (144,103) (144,172)
    (154,94) (154,64) (156,25) (164,25) (164,172) (164,54) (164,192) (173,133) (173,74) (173,44)
    (173,84) (173,94) (173,103) (173,143) (173,113) (173,25) (183,74) (183,163) (183,44) (183,94)
    (193,74) (193,94) (193,163) (193,84) (193,44) (193,201) (193,15) (193,123) (193,35) (203,34)
    (203,25) (223,25) (223,174) (223,182) (233,182) (233,25) (234,113) (234,94) (235,133) (242,113)
    (242,123) (242,133) (243,34) (243,15) (243,25) (243,182) (253,33) (253,15) (253,182) (253,201)
    (273,182) (273,192) (273,74) (273,133) (273,163) (273,94) (273,143) (273,113) (281,54) (281,74)
    (281,172) (282,163)
  drc pass, judged markers 0, markers in the stock rules 197802
  markers listed 197802
    GATE.S.1 44
    LIG.LISD.S.7 36
    LIG.S.4-5 7730
    M1.S.4-5 7564
    M4.S.3 168
    M4.S.4 104
    M4.S.5 2599
    M5.S.5 402
    V0.S.1 11
    V2.M3.AUX.2 102584
    V4.M5.AUX.2 231
    V5.M6.AUX.2 52738
    V6.M7.AUX.2 23591

Seed 5, layout of commit dfe5900
--------------------------------

::

  windows 122
  centres um
    (6,35) (6,74) (6,123) (15,113) (25,192) (25,84) (25,163) (25,64) (35,54) (35,94)
    (35,113) (45,192) (45,34) (45,84) (45,15) (54,6) (55,64) (55,84) (55,25) (55,123)
    (55,133) (55,163) (64,133) (74,94) (74,143) (74,162) (84,143) (84,153) (84,103) (84,172)
    (86,25) (86,54) (94,182) (104,163) (114,143) (114,94) (114,201) (116,44) (116,35) (124,25)
    (124,113) (124,34) (124,192) (124,182) (124,153) (134,162) (134,182) (134,143) (134,133) (144,54)
    (144,74) (144,123) (154,113) (154,74) (154,133) (154,94) (154,172) (154,64) (164,133) (164,172)
    (164,34) (164,182) (164,113) (164,143) (164,84) (164,192) (164,15) (173,15) (173,74) (173,113)
    (183,133) (183,54) (183,123) (183,143) (183,44) (183,94) (183,192) (193,94) (193,84) (193,44)
    (193,172) (193,35) (203,15) (203,201) (203,54) (203,94) (203,113) (203,123) (203,143) (203,34)
    (213,34) (223,33) (223,192) (223,182) (233,15) (233,25) (233,34) (234,123) (235,133) (235,163)
    (235,153) (242,113) (242,123) (242,133) (242,74) (252,162) (263,182) (263,192) (273,201) (273,172)
    (273,103) (273,153) (273,163) (273,94) (273,64) (273,113) (281,182) (281,103) (281,64) (281,133)
    (281,172) (282,163)
  drc pass, judged markers 0, markers in the stock rules 198810
  markers listed 198810
    LIG.LISD.S.7 44
    LIG.S.4-5 7954
    M1.S.4-5 7805
    M4.S.3 157
    M4.S.4 77
    M4.S.5 2678
    M5.S.5 416
    V0.S.1 12
    V2.M3.AUX.2 101876
    V4.M5.AUX.2 300
    V5.M6.AUX.2 53492
    V6.M7.AUX.2 23999

Seed 6, layout of commit dfe5900
--------------------------------

::

  windows 122
  centres um
    (6,172) (6,44) (6,74) (15,133) (15,74) (15,35) (15,143) (15,25) (25,74) (25,84)
    (25,163) (25,25) (25,64) (25,6) (35,25) (35,44) (35,94) (35,113) (35,64) (45,103)
    (45,34) (45,84) (55,15) (55,84) (55,94) (55,133) (64,182) (64,113) (64,153) (64,103)
    (74,153) (74,172) (84,123) (84,153) (84,182) (86,64) (104,192) (104,133) (114,182) (116,25)
    (124,201) (124,64) (124,182) (124,143) (134,54) (134,74) (134,84) (134,94) (144,74) (144,84)
    (144,113) (144,123) (144,103) (144,133) (154,113) (154,74) (154,143) (154,163) (154,182) (155,15)
    (164,25) (164,94) (164,123) (164,133) (164,163) (164,44) (164,15) (164,6) (173,133) (173,182)
    (173,74) (173,143) (173,172) (183,15) (183,54) (183,103) (183,113) (183,143) (183,153) (183,182)
    (183,44) (183,94) (183,35) (193,94) (193,163) (193,44) (193,25) (193,35) (193,133) (193,54)
    (203,64) (203,133) (203,103) (203,172) (203,34) (203,25) (223,15) (233,192) (233,34) (233,172)
    (234,94) (234,123) (235,44) (235,133) (235,153) (242,123) (242,133) (242,84) (242,143) (243,15)
    (253,15) (253,201) (273,201) (273,44) (273,84) (273,133) (273,153) (273,163) (273,94) (273,54)
    (281,113) (281,94)
  drc pass, judged markers 0, markers in the stock rules 199968
  markers listed 199968
    GATE.S.1 11
    LIG.LISD.S.7 28
    LIG.S.4-5 7458
    M1.S.4-5 7338
    M4.S.3 189
    M4.S.4 93
    M4.S.5 2927
    M5.S.5 506
    V0.S.1 10
    V2.M3.AUX.2 103382
    V4.M5.AUX.2 294
    V5.M6.AUX.2 53921
    V6.M7.AUX.2 23811

Seed 7, layout of commit dfe5900
--------------------------------

::

  windows 122
  centres um
    (6,35) (6,54) (6,84) (15,123) (15,44) (15,153) (15,192) (25,15) (25,64) (25,6)
    (35,15) (35,25) (35,54) (35,133) (35,153) (45,123) (45,64) (45,172) (45,201) (45,103)
    (45,25) (45,133) (45,84) (45,15) (55,15) (55,74) (55,182) (55,94) (55,113) (55,123)
    (55,103) (64,163) (74,172) (74,192) (84,153) (84,103) (84,182) (85,84) (86,44) (94,94)
    (94,153) (94,172) (94,123) (104,172) (104,133) (114,172) (124,54) (124,162) (124,172) (124,44)
    (124,74) (124,192) (124,182) (124,143) (134,182) (134,143) (134,153) (134,74) (134,103) (144,94)
    (154,123) (154,113) (154,133) (154,192) (154,94) (154,64) (156,34) (164,94) (164,54) (164,84)
    (164,192) (164,6) (173,133) (173,54) (173,153) (173,172) (183,133) (183,163) (183,54) (183,113)
    (183,182) (183,44) (183,35) (193,74) (193,123) (193,133) (193,54) (203,182) (203,54) (203,123)
    (223,25) (223,15) (224,153) (233,15) (233,192) (233,172) (234,103) (234,113) (234,94) (234,123)
    (235,163) (242,94) (242,103) (242,113) (242,123) (242,133) (242,153) (242,143) (243,6) (243,34)
    (243,25) (253,201) (263,201) (273,182) (273,201) (273,84) (273,133) (273,54) (281,54) (281,94)
    (281,143) (282,163)
  drc pass, judged markers 0, markers in the stock rules 197310
  markers listed 197310
    GATE.S.1 11
    LIG.LISD.S.7 72
    LIG.S.4-5 8066
    M1.S.4-5 7946
    M4.S.3 176
    M4.S.4 84
    M4.S.5 2617
    M5.S.5 404
    V0.S.1 21
    V2.M3.AUX.2 101994
    V4.M5.AUX.2 288
    V5.M6.AUX.2 52284
    V6.M7.AUX.2 23347

Seed 8, layout of commit dfe5900
--------------------------------

::

  windows 122
  centres um
    (6,64) (15,103) (15,113) (15,74) (15,35) (15,54) (15,153) (15,143) (25,74) (25,34)
    (25,84) (25,172) (25,25) (25,133) (35,15) (35,54) (35,84) (35,192) (35,182) (45,153)
    (45,25) (45,34) (55,15) (55,192) (55,94) (55,103) (55,143) (64,113) (64,103) (64,143)
    (74,133) (74,153) (74,143) (84,103) (84,133) (85,84) (86,54) (104,103) (104,163) (114,192)
    (114,172) (114,201) (116,25) (124,25) (124,133) (124,84) (124,153) (132,25) (134,192) (134,74)
    (134,84) (144,64) (144,74) (144,143) (144,94) (154,113) (154,74) (154,182) (154,192) (154,94)
    (154,64) (156,6) (156,34) (164,133) (164,143) (164,44) (164,84) (173,133) (173,192) (173,44)
    (173,54) (173,94) (173,113) (173,6) (183,172) (183,44) (183,192) (183,35) (193,153) (193,64)
    (193,182) (193,15) (193,35) (203,192) (203,44) (203,201) (203,54) (203,133) (203,113) (203,143)
    (203,172) (203,34) (203,25) (233,6) (233,182) (233,25) (234,84) (235,74) (235,153) (242,94)
    (242,103) (242,153) (242,84) (242,143) (243,6) (243,15) (243,182) (253,15) (263,15) (263,182)
    (263,192) (263,201) (273,192) (273,201) (273,103) (273,123) (273,133) (273,143) (273,113) (281,64)
    (281,133) (281,172)
  drc pass, judged markers 0, markers in the stock rules 199473
  markers listed 199473
    LIG.LISD.S.7 12
    LIG.S.4-5 8213
    M1.S.4-5 8112
    M4.S.3 161
    M4.S.4 98
    M4.S.5 2485
    M5.S.5 378
    V0.S.1 4
    V2.M3.AUX.2 102377
    V4.M5.AUX.2 282
    V5.M6.AUX.2 53230
    V6.M7.AUX.2 24121

Seed 9, layout of commit dfe5900
--------------------------------

::

  windows 122
  centres um
    (6,25) (6,123) (15,103) (15,44) (15,84) (15,163) (25,54) (25,74) (25,182) (25,34)
    (25,172) (25,201) (25,123) (25,113) (35,103) (35,133) (35,172) (35,64) (45,64) (45,113)
    (45,44) (45,103) (45,25) (45,133) (45,34) (45,15) (55,64) (55,84) (55,94) (55,34)
    (64,84) (64,133) (64,94) (74,103) (74,153) (74,143) (74,113) (84,143) (84,192) (94,84)
    (94,172) (114,153) (114,163) (114,94) (114,201) (124,34) (124,172) (124,153) (134,44) (134,162)
    (134,182) (134,192) (134,74) (134,84) (134,103) (134,94) (144,123) (144,192) (144,94) (144,103)
    (144,133) (144,182) (154,74) (154,163) (154,182) (154,172) (154,44) (164,103) (164,54) (173,123)
    (173,15) (173,113) (173,6) (173,64) (173,172) (183,15) (183,133) (183,163) (183,6) (183,103)
    (183,143) (183,182) (183,201) (193,74) (193,163) (193,44) (193,64) (193,182) (193,172) (193,25)
    (203,192) (203,182) (203,54) (203,133) (203,123) (203,172) (203,25) (213,15) (223,25) (223,15)
    (223,182) (233,15) (233,172) (234,103) (234,113) (234,94) (234,84) (235,74) (242,162) (242,64)
    (243,34) (253,192) (263,192) (263,173) (273,74) (273,163) (273,94) (281,182) (281,192) (281,74)
    (281,94) (281,133)
  drc pass, judged markers 0, markers in the stock rules 196844
  markers listed 196844
    GATE.S.1 11
    LIG.LISD.S.7 44
    LIG.S.4-5 7610
    M1.S.4-5 7434
    M4.S.3 160
    M4.S.4 88
    M4.S.5 2258
    M5.S.5 310
    V0.S.1 14
    V2.M3.AUX.2 103115
    V4.M5.AUX.2 198
    V5.M6.AUX.2 51758
    V6.M7.AUX.2 23844

Seed 10, layout of commit dfe5900
---------------------------------

::

  windows 122
  centres um
    (6,163) (6,172) (6,44) (6,123) (15,44) (15,35) (15,64) (15,54) (25,54) (25,74)
    (25,34) (25,192) (25,172) (35,172) (35,192) (35,163) (45,163) (45,103) (45,25) (45,84)
    (54,6) (55,15) (55,74) (55,192) (55,113) (64,113) (64,143) (74,153) (74,143) (74,123)
    (94,94) (94,172) (94,123) (104,172) (104,182) (104,192) (104,133) (114,192) (114,103) (114,163)
    (115,84) (124,162) (124,172) (124,44) (124,64) (124,74) (124,182) (132,35) (134,162) (134,172)
    (134,143) (134,54) (134,74) (134,84) (134,94) (144,74) (144,113) (144,94) (144,103) (144,182)
    (154,113) (154,74) (154,201) (154,44) (164,94) (164,182) (164,54) (164,6) (173,182) (173,74)
    (173,192) (173,54) (173,84) (173,103) (173,6) (173,153) (183,133) (183,172) (183,25) (183,54)
    (183,103) (183,123) (183,153) (183,44) (183,94) (183,35) (193,64) (193,123) (193,35) (193,192)
    (203,192) (203,44) (203,182) (203,201) (203,64) (203,172) (203,34) (213,25) (223,33) (223,15)
    (233,6) (233,25) (233,34) (234,103) (234,94) (234,123) (235,163) (242,103) (242,123) (243,34)
    (243,192) (253,182) (253,192) (253,201) (263,192) (263,201) (273,74) (273,94) (273,54) (281,182)
    (281,103) (281,113)
  drc pass, judged markers 0, markers in the stock rules 198752
  markers listed 198752
    LIG.LISD.S.7 20
    LIG.S.4-5 8195
    M1.S.4-5 8042
    M4.S.3 188
    M4.S.4 107
    M4.S.5 2576
    M5.S.5 414
    V0.S.1 6
    V2.M3.AUX.2 103601
    V4.M5.AUX.2 189
    V5.M6.AUX.2 52126
    V6.M7.AUX.2 23288

Seed 11, layout of commit dfe5900
---------------------------------

::

  windows 122
  centres um
    (6,35) (6,163) (6,172) (6,44) (6,54) (6,113) (15,44) (15,74) (15,64) (15,54)
    (25,143) (25,84) (25,6) (35,54) (35,103) (35,64) (45,113) (45,153) (45,25) (45,6)
    (45,34) (45,84) (45,15) (54,44) (54,54) (55,25) (55,103) (55,172) (63,25) (64,192)
    (64,103) (64,143) (74,153) (74,123) (84,123) (84,143) (84,103) (84,182) (86,74) (93,6)
    (94,84) (94,103) (94,172) (104,172) (104,94) (104,182) (104,123) (114,153) (116,74) (124,44)
    (124,74) (124,192) (134,182) (134,172) (134,64) (134,153) (134,54) (134,84) (134,113) (134,123)
    (141,6) (141,15) (144,64) (144,74) (144,143) (154,123) (154,113) (154,182) (154,94) (154,103)
    (164,74) (164,94) (164,182) (173,123) (173,133) (173,74) (173,35) (173,44) (173,84) (173,94)
    (173,103) (173,143) (173,6) (173,153) (173,163) (183,6) (183,25) (183,54) (183,94) (183,192)
    (193,153) (193,94) (193,84) (193,6) (193,44) (193,64) (193,35) (193,54) (203,182) (203,54)
    (203,94) (213,182) (213,25) (223,25) (234,123) (235,133) (242,103) (242,133) (242,162) (242,143)
    (243,6) (243,172) (243,192) (273,182) (273,172) (273,94) (273,54) (273,113) (281,192) (281,74)
    (281,25) (281,172)
  drc pass, judged markers 0, markers in the stock rules 193025
  markers listed 193025
    LIG.LISD.S.7 32
    LIG.S.4-5 7140
    M1.S.4-5 7009
    M4.S.3 157
    M4.S.4 79
    M4.S.5 2584
    M5.S.5 416
    V0.S.1 11
    V2.M3.AUX.2 101223
    V4.M5.AUX.2 144
    V5.M6.AUX.2 51532
    V6.M7.AUX.2 22698

Seed 12, layout of commit dfe5900
---------------------------------

::

  windows 122
  centres um
    (6,35) (6,44) (6,74) (6,123) (15,113) (15,94) (15,123) (15,64) (15,192) (25,143)
    (25,54) (25,44) (25,172) (25,25) (35,74) (35,94) (45,64) (45,182) (45,153) (45,54)
    (45,103) (45,74) (54,44) (55,64) (55,192) (55,25) (55,163) (64,192) (64,172) (64,153)
    (64,143) (74,103) (74,182) (84,123) (84,192) (84,172) (85,15) (86,64) (86,74) (94,182)
    (94,133) (94,172) (94,192) (104,103) (114,123) (115,84) (116,54) (124,162) (124,74) (134,182)
    (134,143) (134,64) (134,153) (134,74) (134,113) (134,94) (144,64) (144,84) (144,143) (144,182)
    (154,113) (154,133) (154,182) (154,103) (154,201) (164,74) (164,133) (164,34) (164,163) (164,44)
    (164,192) (173,15) (173,192) (173,94) (173,25) (173,64) (183,74) (183,163) (183,54) (183,84)
    (183,123) (183,143) (183,44) (183,94) (193,153) (193,84) (193,172) (193,25) (193,192) (203,44)
    (203,64) (203,133) (203,172) (203,34) (213,44) (213,34) (223,6) (233,6) (233,34) (234,123)
    (242,94) (242,103) (242,123) (242,162) (243,15) (243,172) (243,25) (243,182) (263,15) (263,192)
    (263,173) (263,143) (273,123) (273,133) (273,64) (273,143) (273,54) (281,182) (281,113) (281,74)
    (281,94) (281,133)
  drc pass, judged markers 0, markers in the stock rules 196084
  markers listed 196084
    LIG.S.4-5 8303
    M1.S.4-5 8190
    M4.S.3 146
    M4.S.4 78
    M4.S.5 2178
    M5.S.5 336
    V0.S.1 1
    V2.M3.AUX.2 102448
    V4.M5.AUX.2 246
    V5.M6.AUX.2 51092
    V6.M7.AUX.2 23066

Seed 13, layout of commit dfe5900
---------------------------------

::

  windows 122
  centres um
    (6,44) (6,103) (6,133) (15,44) (15,143) (15,192) (15,25) (25,143) (25,182) (25,15)
    (25,64) (25,103) (25,113) (25,6) (35,6) (35,84) (35,113) (35,182) (45,182) (45,153)
    (45,172) (55,15) (55,84) (55,182) (55,123) (55,103) (64,192) (64,94) (64,113) (64,103)
    (74,94) (74,162) (74,192) (84,143) (84,103) (84,172) (85,6) (93,74) (94,94) (94,103)
    (94,182) (104,172) (104,182) (104,123) (114,133) (114,192) (114,182) (116,54) (116,74) (124,201)
    (124,25) (124,103) (124,34) (124,162) (124,172) (132,25) (134,44) (134,64) (134,192) (134,74)
    (134,94) (144,113) (144,182) (154,133) (154,143) (154,94) (154,54) (156,6) (164,64) (164,103)
    (164,123) (164,182) (164,113) (164,143) (173,201) (173,74) (173,54) (173,84) (173,94) (173,153)
    (173,172) (183,133) (183,74) (183,25) (183,103) (183,123) (183,143) (183,44) (183,201) (183,35)
    (193,94) (193,25) (193,192) (193,54) (203,64) (203,123) (203,34) (203,25) (213,15) (223,33)
    (223,15) (233,182) (233,192) (234,94) (234,123) (234,84) (235,74) (243,6) (243,172) (243,192)
    (263,201) (273,44) (273,74) (273,103) (273,123) (273,163) (273,143) (273,54) (281,84) (281,172)
    (281,143) (282,163)
  drc pass, judged markers 0, markers in the stock rules 197198
  markers listed 197198
    LIG.LISD.S.7 40
    LIG.S.4-5 8527
    M1.S.4-5 8399
    M4.S.3 171
    M4.S.4 99
    M4.S.5 2371
    M5.S.5 384
    V0.S.1 11
    V2.M3.AUX.2 102018
    V4.M5.AUX.2 267
    V5.M6.AUX.2 51656
    V6.M7.AUX.2 23255

Seed 14, layout of commit dfe5900
---------------------------------

::

  windows 122
  centres um
    (6,25) (6,64) (15,133) (15,123) (15,172) (15,54) (15,182) (25,182) (25,192) (25,172)
    (25,123) (25,113) (35,44) (35,54) (35,94) (35,103) (35,192) (35,64) (35,163) (45,113)
    (45,153) (45,54) (45,133) (45,6) (45,94) (55,15) (55,201) (55,113) (64,133) (74,153)
    (74,94) (84,94) (84,133) (85,84) (86,35) (86,64) (94,103) (94,182) (94,123) (94,192)
    (104,172) (104,94) (104,163) (114,123) (114,113) (116,74) (124,201) (124,54) (124,172) (124,44)
    (124,84) (124,192) (132,35) (134,153) (134,74) (134,84) (134,103) (134,133) (144,153) (144,54)
    (144,84) (144,113) (144,94) (144,133) (154,123) (154,84) (154,182) (154,103) (154,201) (156,6)
    (164,74) (164,94) (164,172) (164,34) (164,182) (164,113) (164,153) (173,123) (173,94) (173,113)
    (183,133) (183,163) (183,84) (183,113) (183,94) (183,201) (193,153) (193,94) (193,103) (193,64)
    (193,143) (193,123) (193,113) (193,192) (193,54) (203,44) (203,133) (203,123) (203,143) (203,153)
    (213,34) (233,15) (233,192) (233,25) (234,103) (234,84) (235,74) (235,153) (242,123) (242,74)
    (242,54) (243,182) (252,74) (253,174) (253,192) (273,182) (273,84) (273,123) (281,182) (281,192)
    (281,201) (281,113)
  drc pass, judged markers 0, markers in the stock rules 195816
  markers listed 195816
    GATE.S.1 11
    LIG.LISD.S.7 60
    LIG.S.4-5 8032
    M1.S.4-5 7901
    M4.S.3 167
    M4.S.4 89
    M4.S.5 2138
    M5.S.5 304
    V0.S.1 18
    V2.M3.AUX.2 101381
    V4.M5.AUX.2 318
    V5.M6.AUX.2 51642
    V6.M7.AUX.2 23755

Seed 15, layout of commit dfe5900
---------------------------------

::

  windows 122
  centres um
    (6,35) (6,64) (6,74) (6,84) (6,123) (15,44) (15,35) (15,64) (15,192) (25,143)
    (25,74) (25,44) (25,172) (25,103) (25,6) (35,74) (35,44) (35,54) (35,34) (35,64)
    (45,123) (45,182) (45,192) (45,153) (45,54) (45,6) (45,94) (55,192) (55,133) (55,34)
    (63,35) (64,163) (64,133) (64,153) (74,153) (74,113) (74,182) (74,162) (84,153) (94,192)
    (104,182) (104,143) (104,123) (104,201) (114,133) (114,103) (114,172) (116,44) (124,113) (124,34)
    (124,54) (124,64) (124,143) (134,64) (134,54) (134,113) (144,74) (144,84) (144,113) (144,123)
    (154,84) (154,143) (154,163) (154,182) (154,94) (154,64) (154,44) (164,113) (164,143) (164,192)
    (173,123) (173,133) (173,15) (173,74) (173,192) (173,143) (173,113) (173,64) (173,153) (183,172)
    (183,25) (183,84) (183,103) (183,143) (183,182) (183,44) (183,94) (183,64) (193,153) (193,103)
    (193,182) (193,123) (193,113) (193,192) (193,54) (203,44) (203,94) (203,113) (203,103) (203,163)
    (203,25) (212,123) (213,172) (213,15) (223,25) (223,15) (233,182) (233,25) (233,172) (235,74)
    (242,133) (242,153) (242,143) (242,64) (243,6) (243,192) (243,182) (253,15) (273,123) (281,123)
    (281,133) (282,163)
  drc pass, judged markers 0, markers in the stock rules 197232
  markers listed 197232
    GATE.S.1 11
    LIG.LISD.S.7 72
    LIG.S.4-5 7893
    M1.S.4-5 7721
    M4.S.3 136
    M4.S.4 73
    M4.S.5 2044
    M5.S.5 290
    V0.S.1 20
    V2.M3.AUX.2 103386
    V4.M5.AUX.2 96
    V5.M6.AUX.2 51519
    V6.M7.AUX.2 23971

Seed 16, layout of commit dfe5900
---------------------------------

::

  windows 122
  centres um
    (6,44) (6,64) (6,123) (15,94) (15,123) (15,44) (15,35) (25,34) (25,44) (25,84)
    (25,153) (25,163) (25,64) (25,103) (35,74) (35,94) (35,34) (35,64) (45,64) (45,113)
    (45,192) (45,133) (45,84) (45,94) (45,15) (55,64) (55,74) (55,94) (55,113) (55,34)
    (64,103) (74,143) (74,192) (84,192) (93,64) (94,103) (94,113) (94,172) (104,172) (104,182)
    (104,192) (104,133) (114,123) (114,192) (114,103) (114,172) (116,64) (124,54) (124,44) (124,192)
    (124,182) (134,172) (134,153) (134,74) (134,84) (144,84) (144,113) (144,162) (144,192) (154,123)
    (154,133) (154,143) (154,94) (164,25) (164,74) (164,133) (164,172) (164,182) (164,143) (164,84)
    (164,201) (173,123) (173,15) (173,103) (173,113) (173,153) (173,163) (183,74) (183,163) (183,25)
    (183,84) (183,103) (183,143) (183,201) (183,64) (193,153) (193,94) (193,44) (193,172) (193,123)
    (193,113) (203,64) (203,103) (203,163) (223,33) (223,192) (233,182) (233,25) (233,172) (234,94)
    (235,153) (242,94) (242,113) (242,123) (242,133) (242,84) (242,44) (242,64) (263,25) (263,192)
    (263,173) (273,182) (273,74) (273,84) (273,163) (273,54) (273,113) (281,192) (281,64) (281,74)
    (282,153) (282,163)
  drc pass, judged markers 0, markers in the stock rules 200181
  markers listed 200181
    GATE.S.1 11
    LIG.LISD.S.7 80
    LIG.S.4-5 7982
    M1.S.4-5 7841
    M4.S.3 152
    M4.S.4 88
    M4.S.5 2596
    M5.S.5 382
    V0.S.1 22
    V2.M3.AUX.2 104037
    V4.M5.AUX.2 111
    V5.M6.AUX.2 52879
    V6.M7.AUX.2 24000

Seed 17, layout of commit dfe5900
---------------------------------

::

  windows 122
  centres um
    (6,64) (6,113) (15,94) (15,64) (15,163) (25,143) (25,74) (25,44) (25,15) (25,64)
    (35,44) (35,103) (35,153) (35,64) (45,163) (45,54) (45,103) (45,133) (45,74) (55,15)
    (55,103) (64,15) (64,182) (64,192) (64,133) (74,133) (74,103) (74,153) (74,113) (74,123)
    (84,94) (85,84) (85,15) (86,54) (86,74) (93,15) (94,103) (94,182) (94,133) (94,172)
    (94,192) (104,133) (104,163) (114,172) (115,84) (124,172) (124,74) (124,143) (132,25) (134,182)
    (134,64) (134,153) (134,192) (134,103) (134,133) (134,113) (144,153) (144,143) (144,94) (154,84)
    (154,113) (154,103) (154,54) (156,34) (164,74) (164,133) (164,34) (164,182) (164,113) (164,143)
    (164,44) (173,182) (173,94) (173,103) (173,25) (183,74) (183,163) (183,54) (183,123) (183,182)
    (183,44) (183,192) (183,64) (183,35) (193,84) (193,6) (193,201) (193,123) (193,54) (203,192)
    (203,6) (203,182) (203,201) (203,54) (203,123) (203,143) (203,172) (203,34) (203,163) (213,25)
    (233,25) (234,113) (234,94) (234,123) (235,74) (235,163) (235,153) (242,94) (242,133) (243,172)
    (253,15) (273,192) (273,74) (273,84) (273,103) (273,133) (273,64) (273,143) (281,192) (281,64)
    (281,133) (281,172)
  drc pass, judged markers 0, markers in the stock rules 198096
  markers listed 198096
    LIG.LISD.S.7 16
    LIG.S.4-5 8004
    M1.S.4-5 7855
    M4.S.3 169
    M4.S.4 101
    M4.S.5 2596
    M5.S.5 376
    V0.S.1 6
    V2.M3.AUX.2 101385
    V4.M5.AUX.2 435
    V5.M6.AUX.2 53073
    V6.M7.AUX.2 24080
