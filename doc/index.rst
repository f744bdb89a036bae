Aubagne-VSC
===========

Aubagne-VSC is a refresh-aware DRAM bank scheduler with ECC scrub for four vaults of a memory cube's logic die,
built in ASAP7 for 850 MHz.

- `Specification <spec.html>`_: the design, clocking, floorplan and budgets
- `Interface <interface.html>`_: ports, protocol rules and registers, the contract for the RTL, testbench and model
- `Design review <design_review.html>`_: faults found in the plan, their fixes and the tests that cover them
- `Integration notes <integration.html>`_: what the block needs from its neighbours and the hand-off views
- `Clock trees <clock_tree.html>`_: how the trees of both levels are built and balanced, with the measured latencies
