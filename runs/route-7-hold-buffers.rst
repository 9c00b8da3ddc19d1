route-7 hold buffers: counted by origin
=======================================

The cell-mix check held the hold buffers under 8% of the standard-cell area,
but it counted only instances whose whole name began with ``hold``. On
route-7's final database that was 2,753 cells (0.63%), while the logs of
the tree and global-route stages report 6,260 and 483 hold buffers. We
counted them again from route-7's stage databases and logs, which were read
and not changed, and the check now counts every hold buffer and the stage
that inserted it.

Names
-----

The resizer names a hold buffer ``hold<N>`` and puts a module path in front,
in most cases that of its loads, so most of route-7's hold buffers sit below
the top level (``u_ingress/hold130767``,
``gen_lane\[2\].u_lane/hold134885``). Only 2,741 of the tree stage's 10,503
were at the top. Every hold buffer of route-7 is a ``BUFx2_ASAP7_75t_R``.
RTL registers such as ``gen_lane\[0\].u_lane/base_hold\[3\]$_DFFE_PP_``
and ``address_hold`` carry the word too, so the check matches the last path
element against ``hold<N>`` and requires a buffer master.

Stage databases
---------------

Instance ids stay the same from one stage database to the next (all 246,473
instances that 4_cts.odb and 6_final.odb share have the same id), so a
buffer's origin is the first stage database that holds its id and name.

.. list-table::
   :header-rows: 1

   * - Database
     - Named hold<N>
     - New
     - Gone
     - Log (RSZ-0032)
   * - 3_place.odb
     - 0
     - 0
     - 0
     -
   * - 4_cts.odb
     - 10,503
     - 10,503
     - 0
     - 6,260
   * - 5_1_grt.odb
     - 10,963
     - 483
     - 23
     - 483
   * - 5_2_route.odb, 6_final.odb
     - 10,963
     - 0
     - 0
     -

The 23 that are gone in 5_1_grt.odb are tree-stage buffers that the global
route stage's setup repair removed before its own hold repair. Detailed
routing and fill changed no instance other than the fill.

Why the tree stage's log says 6,260
-----------------------------------

The hold repair after the tree ran two passes. Its buffer counter starts
again with each pass, and RSZ-0032 (and the metric
``cts__design__instance__count__hold_buffer``) give the last pass only. The
progress table shows the restart, while its area column keeps growing:

.. code-block:: text

       2820 |       0 |    4237 |            0 |    +0.7% | -87.161 | -26883.805 | u_ingress/bank_write_data[337]$_DFF_P_/D
       2830 |       0 |       3 |            0 |    +0.7% | -87.161 | -26879.070 | u_ingress/bank_write_data[337]$_DFF_P_/D
      final |       0 |    6260 |            0 |    +1.7% |   4.962 |   0.000 | u_ingress/bank_write_data[337]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 6260 hold buffers.

The names give the passes exactly: ``hold130018`` to ``hold134260`` (4,243)
and ``hold134262`` to ``hold140521`` (6,260), with ``hold134261`` unused,
which makes 10,503. The area column agrees with that figure. It is taken
against the design area including the macros (45,863.8 um2 before the
repair), and 10,503 buffers of 0.0729 um2 are 765.7 um2 or +1.7%, where
6,260 would be +1.0%. The global-route stage's hold repair ran one pass,
and its 483 are ``hold141341`` to ``hold141823``.

Two hold repairs alone on 4_cts.odb, at 25 ps of margin and capped by
``-max_buffer_percent``, ran one pass each and reported what they inserted
(993 with the FF libraries only, 1,237 at SS and FF). Which condition starts
a second pass was not found, since the resizer's source is not installed.
Earlier records took RSZ-0032 as the tree stage's total (route-6: 7,720),
so those figures can be short by whole passes.

Counts
------

``scripts/check_cells.py`` on route-7's final database, with the origins
from the stage databases beside it:

.. code-block:: text

   PASS hold origins: 10963 hold buffers, 10963 unmarked, named in 3_place.odb 0 (0 new, 0 gone), 4_cts.odb 10503 (10503 new, 0 gone), 5_1_grt.odb 10963 (483 new, 23 gone)
   PASS hold marks: none in the database (a flow without flow/hold_origin.tcl)
   PASS hold buffers: 10963 cells, 799.2 um2, 2.53% of the standard-cell area, limit 8%; cts 10480, 764.0 um2; grt 483, 35.2 um2

.. list-table::
   :header-rows: 1

   * - Count
     - Cells
     - Area (um2)
     - Share of 31,636.7 um2
   * - Whole name ``hold*`` (before)
     - 2,753
     - 200.7
     - 0.63%
   * - Tree stage
     - 10,480
     - 764.0
     - 2.41%
   * - Global-route stage
     - 483
     - 35.2
     - 0.11%
   * - Every hold buffer
     - 10,963
     - 799.2
     - 2.53%

The limit holds with room to spare, about three times what was reported.

Marks for later runs
--------------------

``flow/hold_origin.tcl`` gives every unmarked ``hold<N>`` instance the
property ``hold_origin`` with the stage's name right after that stage's
repair, and keeps the number marked per stage on the block
(``hold_buffers_cts``). A mark stays with the instance through resizing
and renaming, and it is gone when the instance is removed, so the final
database alone gives every hold buffer, its origin and its area. The check
uses the marks where they exist and the stage databases for unmarked
buffers. A buffer found in no stage database, in the placed database, or
marked with an unknown stage fails the check, as do missing stage
databases when unmarked buffers need them.

The marks are not in the flow yet. They need these additions:

.. list-table::
   :header-rows: 1

   * - File
     - Addition
   * - flow/cts_post.tcl
     - ``source $::env(LUFFING_FLOW_DIR)/hold_origin.tcl`` and ``tag_hold_buffers cts`` after the repair
   * - flow/config.mk, Routing
     - ``export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post.tcl``, and the file in ``FLOW_HOOKS``
   * - flow/eco.tcl
     - ``source $::env(LUFFING_FLOW_DIR)/hold_origin.tcl`` and ``tag_hold_buffers eco`` after the hold repair
   * - flow/flow.mk, flow/eco.mk
     - hold_origin.tcl in the tree stage's and the ECO's hashes, global_route_post.tcl in the routing hash

The marking ran on route-7's tree database in a separate openroad run
(10,503 marked as the tree stage's, then a capped hold repair's 253 as the
global-route stage's), and the check then passed on that database with no
stage databases at hand. It has not run inside a flow stage.
