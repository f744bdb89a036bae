E1: routed ECO of the vault (failed)
====================================

The stage ``5_3_eco`` was written to close the misses of R1 on the routed vault: setup -17.9 ps at SS over 121
endpoints, and hold -3.4 ps at FF in shift mode on four DFI read-data inputs. It reads the routed database,
extracts it with via resistance, swaps threshold flavours for setup, adds hold buffers, and routes only what changed.

On the extracted parasitics one swap was enough for setup::

    [INFO RSZ-0094] Found 210 endpoints with setup violations.
        final |  ...  |   25.004 |        0.0 |        0.0 |      0 | g_bank\[10\].u_bank_fsm/act_count\[0\]$_SDFF_PP0_/D
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0033] No hold violations found.

The routing of that change failed in three ways, one after another:

- The first attempt crashed in the global router's callback when the swap came before
  ``global_route -start_incremental`` (``grt::GlobalRouter::addDirtyNet`` under ``odb::dbInst::swapMaster``).
- With the incremental router opened first, the swap removed the wiring of the two nets on the swapped cell. The
  final stage's check then stopped on them (``unrouted net entry_hit\[4\]``, ``unrouted net u_picker/net2471``).
- Routing those two nets with ``global_route -end_incremental`` and ``detailed_route`` started the whole design over.
  The router reported ``Completing 30% with 471860 violations`` two minutes into its first pass, with the guides of
  the global route stage loaded, and was stopped.

The final stage reads the routed database of R1 again, and ``make vsc_vault-eco`` builds the ECO stage on its own
until its routing is mended. The hold miss in shift mode was not addressed: the flow repairs hold in func mode with
the scan enable free, and sign-off's shift mode measures those input ports against the mean SCK arrival of every
register. Both misses stand in ``signoff/pending``.

Not tried: a swap by ``swapMaster`` with the global router's callback detached, and the detailed router limited to
the two nets.
