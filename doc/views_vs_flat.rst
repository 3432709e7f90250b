Views against flat timing
=========================

The chip times ``musca_top`` with each tile as a Liberty model, and the top
was closed the same way. This comparison shows that the tile's views at SS, TT
and FF give the same slack on the paths between tiles as flat timing, in which
every tile is its own routed netlist with its own parasitics. The
specification's limit is 20 ps.

What is compared
----------------

Every path that crosses a tile boundary is compared, in both modes (``func``
and ``shift``) and at the three corners. A tile has five boundaries, its
``link_in``, ``link_out``, ``rst_n``, ``scan_in`` and ``scan_out`` pins, so
each session compares 80 boundaries. For each boundary we take the worst setup
and the worst hold slack of the paths through it, once in a flat session and
once in a session on the views, and compare the two boundary by boundary. The
boundaries are grouped by the hops they belong to:

===================  ============================================================
paths                boundaries
===================  ============================================================
link hops            ``link_out`` of tile k into ``link_in`` of tile k + 1
turnaround           ``link_out`` of tile 7 and ``link_in`` of tile 8, through the
                     turnaround register
head to tile 0       the top's head register into ``link_in`` of tile 0
tile 15 to tail      ``link_out`` of tile 15 into the top's tail register
tile resets          the top's reset register into every tile's ``rst_n``
scan hops            the chain hops into and out of every tile (``shift`` only)
scan ports           paths from the top's ``scan_in`` ports into the tiles
                     (``shift`` only)
===================  ============================================================

Scan hops are compared only in ``shift``. In ``func`` ``scan_en`` holds every
scan mux on its data input, and the top's constraints cut the paths into the
tiles' ``scan_in`` pins, so neither session has a path there to compare.

Both sessions read the same top netlist and the same top parasitics, and the
same constraints by mode. They differ only inside the tiles. The flat session
reads the tile's routed netlist and the parasitics that sign-off extracted
sixteen times, one copy per tile. The session on the views reads the tile's
Liberty at the session's corner, written one corner a session from the
constraints without port drivers.

Paths that start at a port of the top
-------------------------------------

The top's port budgets count from the mean clock arrival at the registers.
Each session picks its own reference register for that mean from the
arrivals it sees. The flat session also sees the tiles' 43,504 flops, so its
mean lies about 40 ps earlier than in the session on the views, and a path
from a port of the top starts that much earlier there. On these paths the
raw slacks therefore differ by the two references, not by the views. Their
rows take each session's reference out. For setup we compare the slack plus
the port's external arrival, and for hold the slack minus it. This affects
only the scan port rows, because the other paths between tiles start at
registers. The flat check still judges the true slacks of those paths
against zero.

Result
------

.. include:: views_vs_flat_table.rst

The table comes from the release 1.0 build (commit 6160c92, ``make signoff``
from a fresh checkout). Every boundary agrees within 20 ps, and the largest
difference is 11.7 ps, on the hold of the scan hops in ``shift`` at SS. By
class, the largest differences over both modes and all three corners are:

===============  ==========  =========================
paths            largest     where
===============  ==========  =========================
link hops        4.0 ps      setup, ``func``, SS
turnaround       4.8 ps      setup, ``shift``, TT
head to tile 0   3.2 ps      hold, ``shift``, FF
tile 15 to tail  5.3 ps      hold, ``shift``, SS
tile resets      1.6 ps      hold, ``shift``, FF
scan hops        11.7 ps     hold, ``shift``, SS
scan ports       3.9 ps      hold, ``shift``, SS
===============  ==========  =========================

The flat check of the same build passes, with the link
hops at +65.4 ps of setup at SS and the turnaround at +53.4 ps of hold at FF.

How it is run, and seen to fail
-------------------------------

``make check-views-vs-flat`` runs the twelve sessions and compares them with
``signoff/checks/views_vs_flat.py``, which fails on any difference over the
limit, on a boundary timed in one session only, and on a session with other
than 80 boundaries. ``make doc-views-table`` copies its table into this
document.

The check has been seen to fail on two planted inputs. With one scan-port
row of a session's slack table moved by 25 ps, it failed on that row (the
record of the views comparison in ``runs/``). With the tile's parasitics made
five times as resistive, which only the flat session reads, it failed with
nine faults at SS, the largest 54.1 ps on the hold of ``link_out`` of tile
15. The second is the release fault ``tile_wires_resistive`` of the top's
sign-off configuration, so every release run plants it again.
