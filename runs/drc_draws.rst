DRC draws
=========

Windows and markers of each sign-off DRC draw, as ``scripts/drc_windows.py``
lists them from the run's folder. A window is given by its centre, in um
from the die's lower left corner, rounded to 1 um.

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
