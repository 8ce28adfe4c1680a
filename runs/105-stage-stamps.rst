Stage stamps that hash content
==============================

Each stage of a level is redone when its stamp in ``build/NAME/stamps``
changes. Up to commit 63020a7 a stamp hashed the level's settings as they
stand in ``settings.txt``, and those hold absolute paths (``PROJECT_DIR``,
``FLOW_DIR``, every hook script, the partition's views under ``build/``).
A checkout in another folder therefore redid the floorplan and every later
stage, even on a copy of a finished build. Commit 0684e8c hashes content
alone.

Cause
-----

Two clean clones at 63020a7 were made under ``/var/cache/riez-xbs``, in
``hashA0`` and ``hashB0/deeper``, each with its own build folder. The
partition was placed in the first with ``make NAME=xbs_group THREADS=4
place``, and the first's build folder was copied into the second's with
``cp -a``. The same command in the second then redid the floorplan and the
placement (1 min 27 s), and its ``placed.def`` came out equal to the
first's. The two floorplan stamps differed in 18 lines, and only by the
folder::

   < setting PROJECT_DIR=/var/cache/riez-xbs/hashA0
   > setting PROJECT_DIR=/var/cache/riez-xbs/hashB0/deeper
   < file /var/cache/riez-xbs/hashA0/flow/xbs_group/pins.tcl 2368fa67...
   > file /var/cache/riez-xbs/hashB0/deeper/flow/xbs_group/pins.tcl 2368fa67...

Synthesis was not redone, because its stamp names the RTL by relative
paths and the kit's files outside the checkout.

Fix
---

``flow/common/stage_hash.py`` now writes every path inside the checkout
relative to it (``./flow/xbs_group/pins.tcl``) and every path inside the
build folder as ``build/...``, whether it is reached through the checkout,
through the ``build`` link or at the link's target. Paths outside, such as
the kit's views, the stock flow and the router, are kept, and the files
they name are hashed as before. The cache of file hashes is keyed by the
same names. An entry is reused only while the file's size, date and inode
stay, so the files of a copied build are hashed once more before their
entries serve.

Each stamp also takes in the stamp before it and the results of the earlier
stage that its stage reads:

============== ================================================================
Stamp          Content hashed
============== ================================================================
synth          RTL, SDC, synthesis script, Liberty and LEF, cells barred
floorplan      synthesis stamp, ``synth.v``, SDC, ``scan.tcl``
place          floorplan stamp, ``2_floorplan.odb`` and ``.sdc``, ``export.tcl``,
               ``scan.tcl`` (and ``port_buffers.tcl`` in the plane)
cts            placement stamp, ``3_place.odb`` and ``.sdc``, the clock tree scripts
route          clock tree stamp, ``4_cts.odb`` and ``.sdc``, ``fastroute.tcl``
final          routing stamp, ``5_route.odb`` and ``.sdc``, the ECO scripts
clock-report   final stamp, ``6_final.odb``, ``.sdc`` and ``.spef``,
               ``clock_report.tcl``, the skew limit
============== ================================================================

The layout stamps add the level's settings that the stock flow lists for
their stage, with every file that a setting names. Three inputs that no
stamp counted before are now counted:

- The router's own hooks before global placement and global routing in
  ``tools/``, which reach the stock flow on its command line, and the
  router's executable, so that a new version of the router redoes the
  layout stages.
- ``GLOBAL_ROUTE_ARGS`` and the hook before global routing, which the stock
  flow lists under a stage of its own (``grt``), so that a change of them
  did not redo routing.
- The content of ``clock_report.tcl``, whose date alone was followed.

The stamp recipes carry make's ``+`` prefix, so that ``make -n`` runs them
and lists only the stages that would run. Before, ``make -n`` listed every
stage, because a stamp is always remade. Under ``make -n`` a stamp whose
earlier stage is not built yet reports that stage as due and is left as it
is.

Note that the first make after this change redoes every stage of an
existing build once, because the text of every stamp has changed.

Demonstration
-------------

Two clean clones at 0684e8c were made in ``/var/cache/riez-xbs/hashA`` and
``/var/cache/riez-xbs/hashB/deeper``, each with its own build folder
(``hashA-build`` and ``hashB-build``, reached through ``build``). The
partition was built in the first with ``make NAME=xbs_group THREADS=4
place`` (82 s) and ``cts`` (51 s), and the first's build folder was copied
into the second's with ``cp -a``. In the second, ``make -n NAME=xbs_group
THREADS=4 cts`` printed 13 lines, the four stamp commands and these::

   stamp synth.hash: inputs unchanged
   stamp floorplan.hash: inputs unchanged
   stamp place.hash: inputs unchanged
   stamp cts.hash: inputs unchanged

The real ``make NAME=xbs_group THREADS=4 cts`` printed the same four lines
and nothing else in 2.1 s. The stamps and their input lists were equal to
the first clone's.

The dates of eight inputs were then changed with ``touch``: two hook
scripts (``cts_repair.tcl``, ``pdn.tcl``), the SDC, one RTL file,
``tools/place_parts.tcl``, ``synth.v``, ``2_floorplan.odb`` and
``3_place.odb``. The same make printed the four lines again, and no stage
result and no stamp changed its date.

A comment line was added to ``flow/common/cts_repair.tcl``, the clock tree
hook (``POST_CTS_TCL``)::

   stamp synth.hash: inputs unchanged
   stamp floorplan.hash: inputs unchanged
   stamp place.hash: inputs unchanged
   stamp cts.hash: inputs changed: file ./flow/common/cts_repair.tcl
   clock tree: xbs_group

The clock tree stage alone was redone (52 s). Its ``4_cts.odb``,
``4_1_cts.odb`` and ``4_cts.sdc`` came out equal byte for byte to the first
clone's, so these results hold no path of the build folder. A dry run with
``CTS_ARGS`` changed on the command line named the clock tree stage alone
as due. With a comment line added to ``tools/place_parts.tcl``, a dry run
named placement and then the clock tree::

   stamp place.hash: inputs changed: file ./tools/place_parts.tcl
   stamp cts.hash: inputs changed: the stage before; setting CTS_ARGS=...

The first clone was then taken through routing, the final stage, the views
and the clock report with ``make NAME=xbs_group THREADS=4 final views
clock-report``, as ``make signoff`` does for the partition (15 min 27 s).
Its clock report reads the same insertion and skew as run 060 (54.9 ps at
SS, 43.7 ps at FF). None of its results, views, SPEF or GDS and no file of
the stock flow's objects folder contains the path of either clone. The
second clone's checkout was restored, and the first's build folder was
copied into a fresh build folder there. The dry run and the real make of
the same targets each printed the seven stamps as unchanged and ``make:
Nothing to be done for 'views'`` (5.2 s). Changing the dates of four
scripts of the later stages, ``4_cts.odb`` and ``5_route.odb`` redid
nothing. A line added to ``clock_report.tcl`` redid the clock report alone
(12 s)::

   stamp final.hash: inputs unchanged
   stamp clock-report.hash: inputs changed: file ./flow/common/clock_report.tcl
   clock report: xbs_group

Last, the plane was placed in the first clone on that partition with
``make NAME=xbs_plane THREADS=4 place`` (2 min 5 s). Its stamps name the
partition's views as ``build/xbs_group/out/xbs_group.lef`` and the like, and
none of its netlists, DEF or results up to placement contains the path of
the clone. Copied again into a fresh build folder of the second clone, the
dry run and the real make of the plane's placement redid nothing (1.6 s).
The real make still redid nothing once the dates of the partition's LEF and
Liberty views and of ``flow/xbs_plane/hops.tcl`` were changed.

============================================  ====================  ====================
Case, in the copied build                     63020a7               0684e8c
============================================  ====================  ====================
``make place`` (``cts`` at 0684e8c)           floorplan and         nothing, 2.1 s
                                              placement redone
``make -n``                                   every stage listed    nothing listed
Dates of eight inputs changed                 not run               nothing redone
Comment added to ``cts_repair.tcl``           not run               clock tree alone
Comment added to ``tools/place_parts.tcl``    not counted           placement and clock
                                                                    tree (dry run)
``make final views clock-report``             not run               nothing, 5.2 s
Line added to ``clock_report.tcl``            not run               clock report alone
``make place`` of the plane                   not run               nothing, 1.6 s
============================================  ====================  ====================

What was not checked
--------------------

The plane was taken to placement only, and no change of content was tried
at the plane. ``make ci`` and ``make signoff`` were not run, and the old
stamps were not tried with changed dates or scripts.

The views still follow the date of the layout rather than a stamp, so a
change of ``flow/common/views.tcl`` alone does not write them again. The
settings that a stamp counts are those that the Makefile sees in the
level's flow file, which lack the kit's cell libraries that the platform
adds to ``SLOW_LIB_FILES`` and ``FAST_LIB_FILES``. Synthesis hashes the
slow ones, but a change of the fast ones in the kit would redo no stage. A
dry run rewrites the stamps that changed, so a stage is redone after an
input changed and changed back while ``make -n`` ran in between.
