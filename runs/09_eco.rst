Run 09: ECO on the run 08 routed database
=========================================

The ECO stage was run on the run 08 routed database to repair the hold and data-slew misses that sign-off
found. On extracted parasitics, with both corners loaded, it found:

.. code-block:: text

   [INFO RSZ-0034] Found 40 slew violations.
   [INFO RSZ-0038] Inserted 38 buffers in 40 nets.
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco: 43 new or resized cells, 2 cells removed or replaced
   eco: 78 nets routed again

Only the new and resized cells were legalized, with every other cell locked, and the largest move was
6.4 um. The wires of the 78 nets on those cells were removed and the nets were routed globally again.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
     - Cause and fix
   * - repair and route in one session, eight threads
     - killed after 1,873 s
     - the kernel's out-of-memory killer stopped the session at 31.7 GB while the router read its guides,
       with sign-off running beside it; routing moved to a session of its own (``eco_route``)
   * - ``eco`` (281 s, exit 0), then ``eco_route`` on eight threads
     - segmentation fault after 3,169 s (exit 139)
     - the router alone held 31.7 GB; its log had been written only up to track assignment, so the place of
       the fault is not known

No database after the ECO exists, so sign-off has not been run on one, and the run 08 GDS stays the latest.
The next attempt follows the routing trap that the ECO recipe warns of: the wires of every net near the
changed cells are removed as well, or every wire is removed while the guides are kept, so that the router
starts from a clean state in the changed regions.
