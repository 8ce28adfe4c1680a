Floorplan check: listed misses by rule and pin
==============================================

The floorplan check's listed miss named a pattern of pin names, and every
misplaced pin whose name matched ``lk_col_*`` was set apart before the
verdict, whatever rule it broke. A column hop of either channel could
therefore move to another edge, or onto M7, and the check still passed.

Fix
---

Each miss now carries the rules that its pin breaks: ``edge``, ``corner``
(distance from the south-east corner), ``layer`` (above M6) or ``unnamed``
(no rule names the pin). A listing line names one rule, a bus with an index
range, the range of distance from the corner in um, and the reason. A pin
is set apart only when it breaks exactly that rule and lies in both ranges.
A line that the check cannot read fails the new ``listing`` item, and so
does a line that covers no pin. Every miss left over is printed with its
rules and figures.

The partition placed at fbd6d0e with 4 threads (``make NAME=xbs_group
THREADS=4 place``, placed DEF sha256 0b8ed284) has 152 misses, all of the
corner rule alone, and no other::

   floorplan check: pin-sides: listed corner lk_col_in[0:75] 19.0 to 30.0 um, 76 pins: ...
   floorplan check: pin-sides: listed corner lk_col_out[0:75] 19.0 to 30.0 um, 76 pins: ...
   floorplan check: listing: ok (listing tests/floorplan_listed)
   floorplan check: pin-sides: ok (2206 pins checked, 0 misplaced, 152 listed)
   floorplan check: 0 failures

The pins lie 19.071 to 29.907 um from the corner, ``lk_col_in`` on M3 and
``lk_col_out`` on M5. Bits 76 to 127 of channel B lie beyond 30 um and break
no rule.

Broken cases
------------

``make test-floorplan-cases`` now runs every case with the listing in
place, and has four new ones: the pair ``lk_col_out[200]`` and
``lk_col_in[200]`` of channel A moved together to the north edge (so the
hop-pair item stays clean), ``lk_col_in[10]``, a listed pin, lifted onto M7
at the same place, the unchanged layout with the old one-pattern listing
line, which the check can no longer read, and the unchanged layout with a
listing line that covers no pin.

.. list-table::
   :header-rows: 1

   * - Case
     - Old check, old listing
     - New check, new listing
   * - ``north-hops``
     - passes, 0 failures (154 listed)
     - fails pin-sides: both pins break edge and corner
   * - ``hop-on-m7``
     - passes, 0 failures (152 listed)
     - fails pin-sides: ``lk_col_in[10]`` breaks corner and layer
   * - ``unreadable-listing``
     - not applicable
     - fails listing: unparsed line
   * - ``stale-listing``
     - not applicable
     - fails listing: the line covers no pin

The run gives ``floorplan cases: 7 of 7 caught``. The old column was run
with the check and listing of fbd6d0e on the broken DEFs that the new case
script wrote. The moved-pin case had run without any listing, so its
``lk_row_out[0]`` was caught among the 152 column hop misses. It now runs
against the listing and is caught alone.

Not checked
-----------

Neither the plane's layout nor the sign-off was run again, since no layout
changed. A listed pin may still move within its distance range without a
failure.
