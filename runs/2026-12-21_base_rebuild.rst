.. ----------------------------------------------------------------------------
.. 2026-12-21_base_rebuild.rst : release 1.0's layouts rebuilt for release 1.1
.. ----------------------------------------------------------------------------

====================================
Release 1.0 rebuilt as the 1.1 base
====================================

1 Cause
=======

Release 1.1 is a metal-only change on the top that was taped out, so it has
to start from release 1.0's routed databases and not from a new synthesis.
The build folder is never committed, so the base must come back from
committed files on any machine, and it must be the released layout byte for
byte.

2 Change
========

``mk/base.mk`` extracts the tree of commit ``2cdf2e8`` with ``git archive``
into ``build/base_1.0/source`` and runs that tree's own ``make layout`` in
it, at the release's thread counts (``THREADS=4``, ``NUM_CORES=8``), with
the caller's make flags and variables kept from it. A clone that lacks the
commit stops with a message. ``scripts/release/compare_manifest.py`` then
compares the GDS and DEF of both levels with the SHA-256 sums and sizes of
the release 1.0 manifests in ``tools/manifests/``, and the result stands in
``build/base_1.0/compared.txt``. Every stage of release 1.1 that reads the
base depends on that file, so a difference stops the build before the
partition is taken or the patch runs. The result keeps its date while the
sums stay the same, so later stages run again only when the base changes.

With the base in place, the partition's files are taken whole from it, and
the top keeps its stages up to the final database, whose files are saved as
``6_base``. An empty ``LAYOUT_BASE`` runs the whole flow from the tree's RTL
instead, and CI's placement run uses it.

3 Runs
======

The base was first rebuilt by hand in the work tree at ``3fe8c06``, with the
commands that ``mk/base.mk`` now runs (``git archive`` of ``2cdf2e8`` and
its ``make layout THREADS=4 NUM_CORES=8``), in 3 min 22 s at eight threads.
``make base`` then compared it. The release run rebuilt it again from the
rule in the clean checkout of ``ea68545`` (run ``s11_base_rebuild``, part of
the ``make signoff`` of ``s11_record``), from the extraction to the
comparison in 3 min 13 s. Both times every compared file equals the
manifest::

    name             verdict    manifest sha256
    fde_chan.def     equal      6841a33a0b8d36d0d9fe619508de27402045ec02f44747c069c388d454b571a0
    fde_chan.gds     equal      bdea98f7ec401a405b09afbf8eba64578e5bfec81e38fcb5dc7611039a95ed37
    fde_top.def      equal      4369a1d85307c10bdf144249cb0d3c6378b11b322930da2820cde699026e41da
    fde_top.gds      equal      20a1acb50424f327e4dca247a8c34ba9fa0902b553e68a0ccdee3be2da1015c9

    4 of 4 files equal the manifests

In the first rebuild the partition's LEF, Liberty at three corners, final
netlist, SPEF and synthesized netlist were also equal to the files of
release 1.0's build, and so were the top's final database, LEF, slow
Liberty and netlist. Release 1.1's hand-off manifest of the partition
states every one of its 16 files equal to release 1.0's (run
``s11_handoff``).

The comparison was seen to fail with one sum changed: a copy of the top's
manifest, outside the repository, with the first digit of the DEF's sum
changed from 4 to 5::

    make layout BASE_MANIFESTS_1.0="tools/manifests/release_1.0_fde_chan.txt /tmp/eco/bad_top_manifest.txt"

    fde_top.def      DIFFERENT  5369a1d85307...
    3 of 4 files equal the manifests
    compare: 1 of 4 files differ from the manifests or are missing
    make: *** [mk/base.mk:60: build/base_1.0/compared.txt] Error 1

The build stopped there, before any stage of release 1.1. The script's own
test (``make script-tests``, in CI) checks it on a good manifest, a changed
sum, a missing entry and a stray line in the file list.

4 Not checked
=============

The base's manifests themselves are taken as committed. The comparison
covers the GDS and DEF of both levels, as the release requires; the other
files of release 1.1's partition are compared by its hand-off manifest
against the release 1.0 manifest. The rebuild was not timed on another
machine, and it needs ``git`` with the release commit in the clone.
