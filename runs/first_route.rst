First route
===========

The first detailed route of the two-row design stopped with 1,525 violations and unrouted
nets. Global routing had left 270 tracks over the adjusted capacity, all at the south-west
corner of the table memories, and the detailed router's violations sat almost all on M4 at
the pin edges of four bank memories.

.. code-block:: text

   GRT-9011 Tightest area (132.2, 41.0) (134.5, 43.3) um: 112% of what detailed routing can fill
   GRT-9010 269 gcell edges exceed the adjusted capacity by 270 tracks; all have free tracks.
   DRT-9910 1525 violations are left after 5 rounds; this layout does not close.
   (9.7, M4) 322   (62.7, M4) 284   (97.6, M4) 303   (278.4, M4) 440
   Error: detail_route.tcl, 79 Design has unrouted nets.

Cause
-----

The M4 faults lay at the memories whose pin edge an M5 track crossed (pins 24 nm wide on a
48 nm track pitch). There the router reached the pins from above, with the via's M4 landing
inside the memory between its own VDD and VSS bars, and the faults did not fall with more
rounds. The memories whose pins lay between two tracks were clean.

The congestion came from the placement. Left free, the placer drew the ingress buffers of
pipes 0 and 1 to the east beside the dispatcher, away from their pins at the west end of
the south edge, and their 236 digest wires crossed the report region under the table
memories.

Fix
---

``flow/macro_place.tcl`` moves every memory by less than one M5 pitch, so that its pin edge
lies midway between two M5 tracks. ``flow/regions.tcl`` keeps each ingress buffer in a
region over its own pipe's pins, 30 um deep, beside the report buffer's region.

.. code-block:: text

   Region ingress_0 holds 2043 cells of g_ingress[0] over 1.4 to 60.0 um
   GRT-9011 Tightest area (126.5, 63.8) (128.8, 66.1) um: 108% of what detailed routing can fill
   GRT-9010 224 gcell edges exceed the adjusted capacity by 227 tracks; all have free tracks.
   DRT-9910 7 violations are left after 13 rounds; this layout does not close.

.. list-table::
   :header-rows: 1

   * - Route
     - Setup after CTS repair (ps)
     - Setup at global route (ps)
     - Over adjusted capacity (tracks)
     - Router violations
     - Cell area (um2)
   * - Free placement, memories as placed
     - -36.4
     - -14.9
     - 270
     - 1,525 and unrouted nets
     - 29,634
   * - Ingress regions, memories between tracks
     - +2.1
     - +1.2
     - 227
     - 7
     - 29,654

The seven violations left are M4 spacing faults to the fixed pins of three memories (the
upper table memory and two bank memories of row 1). No gcell edge is short of physical
tracks, but global routing still ends above its adjusted capacity at 224 edges west of the
table memories. Timing at this point rests on estimated wires; the extracted figures are in
the first sign-off's record.
