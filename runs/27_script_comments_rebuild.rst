Comment-only change to the ECO scripts
======================================

The ECO scripts of both releases opened with summaries of four to nine lines. Commit af7d7b1 cut each
opening to one line and moved the explanations beside the lines they explain, in flow/eco1/patch.tcl,
flow/eco1/repair.tcl, flow/eco1/extract.tcl and flow/top/eco_repeaters.tcl. Only comments changed, but
make redoes a stage when the content of one of its inputs changes, so the stages that read these scripts
ran again.

The rebuild ran in a clone at af7d7b1 whose build folder was a copy of the release build of
runs/24_release_build_1_1.rst, with 4 threads. Make ran the stages whose scripts changed and no other:

.. code-block:: text

    openroad flow/top/eco_repeaters.tcl
    6_6_repeaters: 1707 s
    openroad flow/eco1/patch.tcl
    2_patch: 1573 s
    openroad flow/eco1/extract.tcl
    2_extract: 17 s
    openroad flow/eco1/repair.tcl
    3_repair: 54 s

Each of these wrote a database equal to the release build's, so the stamps of the stages after them did
not change and make did not run them again. ``tests/own/compare_builds.py`` then compared the release
build with the rebuilt folder for the top's 6_6 and final files, its views, and the ECO's databases,
parasitics, netlists, GDS, DEF and views:

.. code-block:: text

    39 files compared, 0 different or missing

Releases 1.0 and 1.1 are therefore unchanged by the commit. No sign-off run was repeated, since no file
that a sign-off run reads changed.
