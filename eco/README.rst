..
   ---------------------------------------------------------------------------
   README.rst
   Metal-only changes and earlier releases
   ---------------------------------------------------------------------------

=========================================
Metal-only changes and earlier releases
=========================================

1. Earlier releases
===================

Releases 1.2 and 1.3 are rebuilt from their own commits. A clean clone of the
release's commit and ``make release`` rebuild both levels to GDS and sign
them off with the release bars. The commits and their release runs are given
below.

=======  =======  ===================================================  ===============
Release  Commit   make release builds                                  Release run
=======  =======  ===================================================  ===============
1.2      f6ff92b  both levels of the base                              release-1.2,
                                                                       61 minutes
1.3      4de6f56  the Release 1.2 base, its check against the          release-1.3,
                  recorded digests, the metal change of the top and    64 minutes
                  the sign-off of the partition and the changed top
=======  =======  ===================================================  ===============

Release 1.3 is a metal-only change on Release 1.2, and its files are kept at
commit 4de6f56: the patch of the sources (``eco/r13.patch``), the digests of
the Release 1.2 base (``eco/r13_base.tsv``), the change stage
(``flow/orc_top/change_r13*.tcl``), the sign-off configurations
(``signoff/orc_top_r13.toml`` and ``signoff/orc_top_r13_iso.toml``) and their
make targets. ``make r13-copy`` still makes the Release 1.3 copy of the
sources from that commit's sources and patch.

2. A metal-only change on the current base
==========================================

The current sources hold Release 1.3's change in their RTL and build a new
all-layer base. A metal-only change on it keeps the released sources as they
are. Its edits of the RTL, the reference model, the bench and the cases'
generator are one unified diff in this folder, applied to a copy of the
sources as Release 1.3 did (specification, section 12). Its layout is made by
the targets below from the current build's final layouts.

==========================================  =========================================================
Target                                      Function
==========================================  =========================================================
``metal-base-record``                       writes the digests of both levels' final databases, DEFs
                                            and undated GDS to ``build/metal/base/digests.tsv``
``metal-base-check DIGESTS=FILE``           checks the rebuilt layouts against a recorded table
``metal-change EDIT=FILE DIGESTS=FILE``     moves pins by the change's script, routes the touched
                                            nets in a scratch session with every other net held,
                                            splices them into the base, compares the result with the
                                            base net by net, checks it and writes its netlist,
                                            database, spare map, SPEF and GDS into
                                            ``build/metal/change``
``metal-masks``                             lists the layers in which the change's GDS differs from
                                            the base's, and fails on any layer outside Metal1 to
                                            TopMetal1 and Via1 to TopVia1
==========================================  =========================================================

The digests of a base are taken from a clean-clone build of its release
commit and committed here. None has been recorded for the current base yet.
The edit script holds one ``metal_move INSTANCE PIN NET`` a pin, and a net
that does not exist is made. The stage derives the touched nets and the
spares used from the connections before and after the edit. A chain report
for a spare flop that joins a chain, the timing of the change's own paths and
the sign-off configuration with its ``[frozen]`` table belong to the change,
as they did to Release 1.3.

Each tool has cases that run on the current build's final layouts:
``metal-base-check-cases``, ``metal-route-cases`` (a spare edit that must
pass the stage, a short on a touched pin that the scratch route must refuse,
and a routed net with another pin that the splice must refuse),
``metal-compare-cases`` and ``metal-masks-cases``.
