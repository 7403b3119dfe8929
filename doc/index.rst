Conway-VDB documents
====================

Conway-VDB maps sparse 64-bit vertex IDs to dense 32-bit IDs for one ingest shard. These are its documents.

- `Conway-VDB interface <interface.html>`_ gives the ports and registers, fully enough to verify from.
- `Conway-VDB specification <specification.html>`_ gives the design with its pipeline, protocol, resets, clocking, floorplan and power.
- `Conway-VDB integration <integration.html>`_ gives what the chip team needs to place, clock and power the block.
- `Conway-VDB design review <design_review.html>`_ lists the faults found in the plan and the tests that cover their fixes.
