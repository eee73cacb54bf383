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
