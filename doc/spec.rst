Aubagne-VSC specification
=========================

Aubagne-VSC schedules DRAM traffic for four vaults of a memory cube's logic die. It takes read, write and
configuration requests from the link transaction layer as 512-bit flits, keeps the state of the 16 banks of each
vault, refreshes one bank at a time, scrubs every line with a (72,64) SEC-DED code and returns one response per
request under the request's tag, in completion order. The logic die carries eight copies of the block. It is built
in ASAP7 for an 850 MHz main clock and is about 120,000 placed cells with eight SRAM macros.

What can be seen at the ports and registers is specified in *Aubagne-VSC interface* and is not repeated here.

Levels and units
----------------

There are two levels. The vault partition ``vsc_vault`` is hardened once and placed four times, as ``u_vault_0``
(at the west) to ``u_vault_3``. The top ``vsc_top`` contains the four vaults, the shared logic and the eight SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 12 24 52 12

   * - level
     - unit
     - job
     - cells
   * - vsc_vault
     - ``vsc_req_queue``
     - ``QUEUE_DEPTH`` entries, per-bank ready and row-hit flags, age matrix, same-line dependency
     - 9,500
   * -
     - ``vsc_picker``
     - one pick per CK_CMD cycle, row hits first, then the oldest
     - 2,000
   * -
     - ``vsc_bank_fsm`` (16)
     - bank state, open row, and the t_rcd, t_ras, t_rp, t_rc, t_rtp, t_wtp and t_rfc counters
     - 4,000
   * -
     - ``vsc_bank_timing``
     - vault-wide t_rrd, t_faw, t_ccd, t_wtr, t_rtw and data-bus turnaround
     - 800
   * -
     - ``vsc_refresh``
     - per-bank refresh staggered over the 3.9 us refresh interval, postponement up to a deadline
     - 700
   * -
     - ``vsc_scrub``
     - walks every line, issues scrub reads, rewrites corrected lines from its own line register
     - 2,500
   * -
     - ``vsc_datapath``
     - CK_DAT write and read paths, the 1:2 and 2:1 crossings, line assembly, the CK_DAT clock gate
       (``vsc_dat_clock``)
     - 4,500
   * -
     - ``vsc_secded_enc``, ``vsc_secded_dec`` (2 each)
     - one (72,64) codec per beat, two beats per CK_DAT cycle
     - 2,000
   * -
     - ``vsc_dfi_cmd``, ``vsc_cfg_regs``
     - DFI command registers, configuration registers
     - 1,500
   * - vsc_top
     - ``vsc_link_rx``, ``vsc_link_tx``
     - CK_LNK flit registers and the 4:1 crossings
     - 5,000
   * -
     - ``vsc_router``
     - header decode, vault select, admission by credits and free buffer lines, buffer writes
     - 3,000
   * -
     - ``vsc_buffer_port`` (8)
     - SRAM port arbitration and data registers around each buffer
     - 4,500
   * -
     - ``vsc_rsp_arbiter``
     - completion order across vaults, epoch filter, buffer reads, response flits
     - 2,500
   * -
     - ``vsc_clocks``, ``vsc_resets``
     - root clock mux, CK_LNK clock gate, reset synchronizers and distribution
     - 500

The unit counts above are the plan's estimates. The vault was sized for about 26,000 cells and the top for about
16,000 of its own, so the block would have 42,000 unique and 4 x 26,000 + 16,000 = 120,000 placed cells. Note that
the vault's units add up to 27,500. The queue depth is set after the first synthesis to bring the vault nearest
26,000 cells (see `Queue depth`_).

The first synthesis runs without ABC optimization, so its counts are estimates too:

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - synthesized cells
   * - ``vsc_vault`` at ``QUEUE_DEPTH`` 16
     - 26,000
     - 33,234
   * - ``vsc_top``, own logic
     - 16,000
     - about 33,400

The top is about twice its plan. It holds 9,001 flops, of which 4,096 are the data registers of the SRAM ports and
about 3,300 are in the link crossings, which need three registers per direction to run at the full link rate. About
7,000 more cells are inverters, because every flop is mapped onto a kit flop with only a QN output. Nothing was
padded or cut to meet the plan.

The planned sizes are therefore those that trial synthesis measured:

.. list-table::
   :header-rows: 1

   * - level
     - synthesized
     - placed, with tree and hold buffers
   * - ``vsc_vault`` at ``QUEUE_DEPTH`` 16
     - about 33,000
     - about 32,000
   * - ``vsc_top``, own logic
     - about 40,000
     - about 45,000
   * - whole block, four vaults
     - about 73,000 unique
     - about 4 x 32,000 + 45,000 = 173,000

SRAMs, clock gates, clock muxes and synchronizers sit behind wrappers: ``vsc_sram_64x256`` (fakeram7_64x256),
``vsc_clk_gate`` (the kit's integrated clock gate), ``vsc_clk_mux`` and ``vsc_sync`` (two flops). Every register
has a synchronous reset, because no ASAP7 scan flop has a reset pin.

Data flow
---------

Each vault has a write buffer and a read-return buffer at the top, both single-port 64x256 SRAMs holding 32 lines
of two 256-bit words. A vault's own access to either buffer always wins the port.

A write goes through these steps:

- The router decodes the header and admits the write only when it holds a queue credit for the vault and the
  vault's write buffer has a free line.
- It writes the line into that line of the write buffer as two words, and then sends the request to the vault with
  its slot number.
- A fixed time after the write's WR, set by the write latency, the vault reads the two words. Its read wins the
  port, so each word arrives exactly three cycles after ``wbuf_rd_en``.
- The words pass the vault's CK_CMD port register, the 1:2 crossing, two encoders and the DFI write registers, two
  beats per CK_DAT cycle. ``wbuf_free_valid`` returns the buffer line once both words have been read.

The fetch is timed to the write latency (WL). For a WR in cycle *c* the vault reads the first word in cycle
*c* + WL - 6 and the second in *c* + WL - 2. Six cycles cover the buffer's three-cycle read and the path through
the port register, the 1:2 crossing and the encoders to the DFI write register. The fetch is decided from the
WR's stage in the data path's timing pipeline, which the WR reaches in *c* + 1 at the earliest, and ``wbuf_rd_en``
is registered, so the first read can come no earlier than *c* + 2 and ``write_latency`` must be at least 8. The
reset value of 12 leaves 4 cycles in hand. The data path supports latencies up to ``LATENCY_MAX`` = 62, which sets
the length of its timing pipelines and window queues.

A read is admitted only with a queue credit and a free line in the vault's read-return buffer, so that buffer never
overflows. The PHY returns two 72-bit beats per CK_DAT cycle. They pass two decoders, are assembled into 256-bit
words, cross 2:1 into CK_CMD and are written into the read-return buffer. Inside the vault this takes 6 CK_CMD
cycles, from the cycle in which the PHY starts driving the last pair of beats to the cycle in which ``rbuf_wr_en``
carries the second word. The vault raises ``cpl_valid`` only after the second word has been written. The response
arbiter then reads the two words and sends the flit.

Completions are flow controlled by ``cpl_ready``. A queue entry, with the credit that it holds, is freed only when
its completion has been taken. When the link holds ``lnk_rsp_ready`` low, completions wait in the vault queues, the
queues fill, credits stop and the router stops admitting. The arbiter's completion FIFO can therefore stay small,
and no accepted request loses its response.

Because ``cpl_ready`` is registered on both sides, a vault holds ``cpl_valid`` low for one cycle after each cycle in
which it shows a completion. It passes at most one completion every two cycles, which is 8 in the 16 cycles of a
line at peak rate. Finished entries are offered round robin.

The picker chooses among all entries in one CK_CMD cycle from registered ready bits, and its choice feeds the next
pick. No stage can be added to this loop, so every eligibility term below is a register.

Ordering rules
--------------

- A request never passes an older request to the same line in its vault, except a read past a read. At insertion
  the queue compares the new line address with every valid entry and records the youngest older conflicting entry.
  The new entry becomes eligible only after that entry has issued its column command.
- RD and WR are issued only in even cycles, that is in a CK_CMD cycle that starts at a CK_DAT rising edge. A
  registered phase term (``dat_even``) is part of column eligibility. Read and write latencies are even (bit 0 of
  each register is ignored), so every line starts at a CK_DAT edge and the data path only ever moves aligned beat
  pairs. Because t_ccd is at least 8, this costs no column bandwidth, and a column command after an ACT waits at
  most one extra cycle.
- Responses leave in completion order. Every accepted request gets exactly one response, except those that a link
  reset drops.
- The scrubber has its own queue entry, which holds no credit. A scrub read never passes an older queued write to
  its line, and nothing depends on the scrub entry.
- A demand write that enters the queue after a scrub read was queued and before the rewrite's WR cancels the
  rewrite. Any other demand access to the line waits from the time the rewrite is pending until its outcome. A
  rewrite repeated after a cut is never cancelled.
- A bank takes no command from its REF until t_rfc has passed, and no bank's refresh is postponed past its
  deadline.

The outcome where requests meet, and the picking order with its fairness rules, are listed in *Aubagne-VSC
interface*, section "Where requests meet". The ordering rules are model-checked in Murphi (``make model``), with
one model of the messages and one of the queue pipeline cycle by cycle. The rules that the models added, on the
epoch check at the arbiter's FIFO, completions during a link reset, demand access during a rewrite, insertion in the
cycle of a column command and the owner of a bank's ACT and PRE, are stated in the interface and in *Models*.

Refresh and scrub
-----------------

Refresh is per bank. The refresh engine makes one bank's refresh due every ``refresh_interval`` cycles, with the
banks staggered one interval apart, so each bank is refreshed every 16 intervals while the other 15 keep serving. At
the reset value of 207 cycles that is 16 x 207 x 1.1765 ns = 3.9 us per bank. Bank *b* is first due *b* + 1
intervals after initialisation. A due refresh may wait while demand requests wait for its bank, for at most
``REFRESH_POSTPONE`` intervals, and then claims the bank. When refresh has fallen behind, only the oldest owed
refresh claims its bank, and it may then claim it later, right after the previous REF. Every bank is refreshed at least once in every window of
*N* intervals, counted from the end of initialisation.

.. list-table::
   :header-rows: 1

   * - release
     - ``REFRESH_POSTPONE``
     - window *N*
   * - 1.1
     - 4 intervals
     - 24 intervals
   * - 1.2 and later
     - 2 intervals
     - 20 intervals (4,140 cycles at the reset value)

Release 1.2 halves the postponement so that the block can serve a DRAM whose refresh window is shorter when it runs
hot. It was made as an ECO on release 1.1's databases. From release 2.0 the change is part of the RTL, the model and
the testbench, and release 1.1's rule (four intervals, a window of 24) holds only for release 1.1 itself.

The window follows from the postponement *P*. Refreshes are served in bank order and never before they are due, so
the longest gap between two refreshes of one bank is one that went at its due time followed by one that waited *P*
intervals. That gap is 16 + *P* intervals plus the few tens of cycles that close the bank and send the REF. The
first refresh of bank 15, due 16 intervals after initialisation, ends a gap of the same length. The window adds a
margin of another *P* intervals for the closing, so *N* = 16 + 2\ *P*, which gives 24 intervals for *P* = 4 and 20
for *P* = 2.

The testbench's ``refresh_postpone`` run keeps bank 15 of vault 0 busy with row hits across its first due refresh.
The refresh's PRE and REF must both come after the due time plus *P* intervals, less 8 cycles of slack, and within
the closing time that *Aubagne-VSC interface* gives in section "Service guarantees". The DRAM model holds every
bank to the window meanwhile. In release 1.2 the run was also made against release 1.1's RTL, where it failed on both
checks (run R9, ``runs/r9_t17_eco.rst``).

The scrubber reads the vault's lines in order (bank fastest, then column, then row), one line every
``scrub_interval`` cycles. A vault holds 2^26 lines (17 row, 5 column and 4 bank bits), so a full pass at the reset
value of 1,024 cycles takes 2^26 x 1,024 x 1.1765 ns, about 81 s. Scrub commands take the lowest priority, but one
that has waited a full ``scrub_interval`` goes ahead of demand requests.

The status of a line is decided from its eight beats. The same rule holds for demand reads and scrub reads.

.. list-table::
   :header-rows: 1

   * - beats of the line
     - line status
     - scrub rewrite
   * - all clean
     - clean
     - none
   * - at least one corrected, none uncorrectable
     - corrected
     - from the scrubber's line register, through the encoders
   * - at least one uncorrectable
     - uncorrectable
     - never

A line with an uncorrectable beat is never rewritten, because the encoders would give the bad beat valid check
bits and a later read would return bad data as clean.

The scrubber keeps its line register until the rewrite's data window has closed with no data-path reset in it. If
``rst_dat_n`` cuts the rewrite, the scrubber repeats it before any demand access to the line. Until then a demand
read or write of that line waits, because the cut rewrite has left the line poisoned although its data are still
held.

Note that poisoning inverts all eight check bits of a beat, which gives a syndrome of weight 8. If such a beat later
takes a single data-bit upset, the syndrome becomes the complement of that bit's column. For 16 of the 64 data
bits this complement is another data column, so the beat decodes as corrected, with two wrong bits. The code
cannot tell this case from a true single error.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup uncertainty
     - drives
   * - CK_CMD
     - port ``ck_cmd``, 850 MHz
     - 1.1765 ns
     - 35.3 ps
     - scheduler, DFI command, router, arbiter, SRAMs
   * - CK_DAT
     - divide-by-2 in each vault
     - 2.353 ns
     - 70.6 ps
     - vault data path, DFI data
   * - CK_LNK
     - divide-by-4 at the top
     - 4.706 ns
     - 141.2 ps
     - link ports, link pipeline
   * - SCK
     - port ``sck``, 100 MHz
     - 10 ns
     - 300 ps
     - scan shift only

Setup uncertainty is 3% of each period and hold uncertainty is 8 ps for every clock. A path between two clocks of
different periods takes the larger setup uncertainty of the two, in both directions, because the multicycle paths
of `Crossings`_ give it a full period of the slower clock. The divided clocks are synchronous to CK_CMD, and no
clock is asynchronous.

At the top, ``ck_cmd`` and ``sck`` meet in a ``vsc_clk_mux`` selected by ``scan_mode``. Its output is the CK_CMD
root, which feeds the top's registers, the SRAMs, the CK_LNK clock gate and the ``ck_cmd`` pin of each vault.

Both divided clocks are CK_CMD passed through a ``vsc_clk_gate``, whose enable is a phase register on CK_CMD. The
gate in each vault (``vsc_dat_clock``) passes every second CK_CMD pulse and the gate at the top (``vsc_clocks``)
every fourth. CK_DAT is therefore high for half a CK_CMD period once in two cycles (25% duty), and CK_LNK once in
four (12.5% duty). Only their rising edges are used. In shift mode the gate's test enable, tied to ``scan_mode``,
holds it open, so the dividers are bypassed and SCK passes through the same cell. The SDC declares CK_DAT and CK_LNK
as generated clocks at the gates' GCLK pins, with ``-edges {1 2 5}`` and ``-edges {1 2 9}``. No partition port
carries a divided clock.

The divided clocks are made with gates for two reasons:

- A divided clock taken from a flop output changes in the same simulation step as the CK_CMD registers. In a
  zero-delay netlist simulation the divided-domain registers then sample CK_CMD data after it has changed, and every
  launch into CK_DAT or CK_LNK is captured one divided-clock edge early. The gate's output follows CK_CMD through
  logic, so those registers sample the old values, as they do in silicon.
- The gated clock is one cell behind CK_CMD in both modes, so the CK_CMD and divided trees keep their balance in
  shift mode and no matched delay cell is needed.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - func
     - 0
     - 0
     - CK_CMD, CK_DAT, CK_LNK
   * - shift
     - 1
     - 1
     - SCK on every register, dividers bypassed

Resets
~~~~~~

The three reset ports are asynchronous, active low, and must stay low for at least 8 CK_CMD cycles. Each is
distributed in these steps:

- a ``vsc_sync`` (two flops) into CK_CMD at the top
- one register in ``vsc_resets``
- for a top unit, the unit's own register
- for a vault, the vault pin register and then the vault's input register

The top's CK_LNK divider takes the copy sent to the vault pins through one more register, which mirrors the vault's
input register, so all five dividers see the reset on the same edge. The timing at the ports is given in
*Aubagne-VSC interface*, section "Resets". The asynchronous reset inputs are bounded by a maximum delay to their
first synchronizer flop and have no hold check.

Every divider restarts its phase on both edges of the synchronized ``rst_cmd``, in the first cycle of the reset and
in the first cycle after it, and keeps running through the reset. The release counts too, because a reset held from
power-up may show no start edge, and the five dividers would then keep their power-up phases. After either edge every
CK_LNK rising edge coincides with a CK_DAT rising edge, and the divided domains see their resets on live clock edges.
The restart is coded in the else branch of the phase update, so an unknown restart at power-up still loads phase
zero in a four-state simulation.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - reset
     - is reset
     - keeps running
     - ports during the reset
   * - ``rst_cmd_n``
     - every register
     - the dividers, restarted at both edges of the reset
     - ``lnk_req_ready`` and ``lnk_rsp_valid`` low, no DFI command, ``rddata_valid`` ignored
   * - ``rst_dat_n``
     - data registers of every vault's data path
     - DFI enable pipelines and beat counters, scheduler, refresh, link
     - no RD or WR, beats of open reads dropped
   * - ``rst_lnk_n``
     - link pipelines
     - vaults and DRAM traffic, writes complete in DRAM
     - ``lnk_req_ready`` and ``lnk_rsp_valid`` low

No port accepts a transfer while the logic behind it is in reset.

**rst_cmd_n.** The DRAM has no reset in this interface, so after ``rst_cmd_n`` it may still hold open rows, a
refresh in progress or read data in flight. When the reset ends, each vault runs this sequence:

.. list-table::
   :header-rows: 1

   * - step
     - CK_CMD cycles
   * - port low
     - 8 or more
   * - port high to the end of reset in the vault's logic
     - 5 or 6
   * - no command, ``rddata_valid`` ignored
     - ``INIT_WAIT`` = 512
   * - PREA
     - 1
   * - no ACT or REF
     - ``t_rp`` (12 at reset)
   * - credits returned, then serving
     -

``INIT_WAIT`` must cover the longest state that the DRAM can still be in. With 8-bit timing registers, a refresh,
an ACT to PRE spacing and a write recovery each end within 255 cycles of their command. The last beat of a read
comes at most RL + 6 + 16 = 254 + 6 + 16 = 276 cycles after its RD (latest even RL, last enable cycle, and a return
window of 8 CK_DAT cycles). 512 cycles clear the longest of these with room to spare. ``lnk_req_ready`` stays low
until every vault has finished the sequence.

**rst_dat_n.** From the cycle that the vault sees the reset, no RD or WR is issued until the reset has ended and
every data window opened before it has closed. A window is open from its column command to its line's last beat.
Requests whose window was open during the reset complete with status aborted. Their read beats are dropped, and
every beat of a cut write that is sent during or after the reset carries inverted check bits, so a later read
reports the line uncorrectable. A cut scrub rewrite is repeated as described in `Refresh and scrub`_. Refresh goes
on.

**rst_lnk_n.** Every request carries the link epoch bit (``req_epoch``), and its completion brings it back
(``cpl_epoch``). The rule for the epoch is:

- At the end of a link reset the epoch toggles as soon as no request carrying the new value is outstanding, and
  ``lnk_req_ready`` stays low until it has toggled.
- From the start of a link reset until the toggle, every completion is dropped, because no request of the coming
  epoch can exist yet. After the toggle, completions and response flits of the other epoch are dropped.
- A dropped completion frees its buffer line and queue entry. Its write still completes in DRAM.

With two link resets close together, the second toggle waits until every request from before the first reset has
drained, so a late completion can never match a reused tag.

Crossings
---------

Every transfer between the top and a vault is on CK_CMD at both ends. The 2:1 crossing sits right behind the vault's
port registers and the 4:1 crossing right behind the top's link registers. The phase comes from each divider's own
phase register (``dat_even`` in the vault).

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 54

   * - crossing
     - place
     - constraint
     - reason
   * - CK_CMD to CK_DAT
     - vault write path
     - setup 2, hold 1, ``-start``
     - The CK_CMD register changes only at an edge that is also a CK_DAT edge, so its data is stable for two CK_CMD
       cycles before the next CK_DAT edge captures it.
   * - CK_DAT to CK_CMD
     - vault read path
     - setup 2, hold 1, ``-end``
     - The CK_CMD register captures only at the edge that coincides with the next CK_DAT edge, a full CK_DAT period
       after launch.
   * - CK_LNK to CK_CMD
     - top receive
     - setup 4, hold 3, ``-end``
     - The CK_CMD register captures only at the edge that coincides with the next CK_LNK edge.
   * - CK_CMD to CK_LNK
     - top transmit
     - setup 4, hold 3, ``-start``
     - The CK_CMD register changes only at an edge that coincides with a CK_LNK edge.
   * - CK_CMD to and from ``dfi{k}_dat_*``
     - top SDC
     - setup 2, hold 1, ``-start`` out, ``-end`` in
     - At the top each vault is a Liberty view whose arcs and checks are against ``ck_cmd``, and the ports are
       timed against a virtual CK_DAT. The vault drives and samples them only at CK_DAT edges.

Most launching and capturing registers carry an assertion in the RTL that they change only on their stated phase,
and the testbench checks that the ``dfi{k}_dat_*`` outputs change only at CK_DAT edges. `Timing exceptions`_ names
each check and the paths that have none.

DFI data budget
~~~~~~~~~~~~~~~

The DFI data ports are timed against CK_DAT in every run that sees them, with 940 ps outside the die's pins and
70.6 ps of setup uncertainty. A write-data output therefore has to arrive 2,353 - 940 - 70.6 = 1,342.4 ps after its
CK_DAT edge, and a read-data input has the same time from the die's pin to its capture register. The top has no
CK_DAT of its own, so its SDC declares a virtual CK_DAT with the divider's edges for these ports. Its latency is
the top's mean CK_CMD arrival, from which every other port budget of the top counts, and the latency plan puts the
vaults' CK_DAT registers at the same 520 ps. Flat timing uses the same virtual clock under the name CK_DAT_PHY,
since the vaults' CK_DAT is declared there.

Part of the 1,342.4 ps is spent at the top, between the vault's pin and the die's pin, so the vault's own run
counts its DFI data budget from its pin with the top's share added. The share comes from the floorplan. The die's
DFI pins of vault *k* stand on the south edge within the vault's own x span, 1 um in from each end, and the vault's
DFI pins on its south edge within the same span, 4.32 um higher across the DFI channel. The longest route between
the two is therefore 58.75 + 4.32 = 63.1 um. It holds one port buffer of the top (BUFx4_ASAP7_75t_L, placed by
``buffer_ports``) and the wire. At SS, with the flow's signal wire (32.3 ohm and 0.173 fF per um):

- the wire is 10.9 fF and 2.04 kohm, 12.4 ps by Elmore with the next buffer's 0.53 fF input
- the vault's port buffer takes 44.3 ps into the wire where its own run gives it 34.6 ps into 4 fF
- the top's port buffer takes 40.5 ps into the 4 fF at the die's pin

Together that is 12.4 + (44.3 - 34.6) + 40.5 = 62.6 ps for an output, and the same for an input, where the top's
buffer drives the wire into the vault's port buffer. With the 5% late derate it is 65.7 ps. We give the top 70 ps,
so the vault's SDC and sign-off configuration set 940 + 70 = 1,010 ps outside its DFI data pins. The vault then has
2,353 - 1,010 - 70.6 = 1,272.4 ps from its CK_DAT edge to its pin. The minimum delays stay at 0 ps at both levels,
since the top's share only adds to hold.

Each divided-clock interface toward a neighbour carries its phase. ``lnk_phase`` and ``dfi{k}_dat_phase`` are
registers in the divided domain that toggle at each of its rising edges.

Timing exceptions
-----------------

Every exception in the constraints (files under ``constraints/``) has its reason written beside it. The multicycle
paths below rely on a launch or capture phase that timing cannot see, so each is paired with the check that shows
the phase in simulation. The RTL assertions run in every testbench run and stop it when they fail. The testbench's
own port checks report as named results at the end of each run.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 10 22 24

   * - paths
     - SDC
     - clocks
     - constraint
     - reason
     - phase check
   * - from ``u_datapath/write_word``, ``write_launch``, ``write_high``, ``write_invert`` and ``read_launch`` to
       the DFI write and read-enable registers
     - ``vsc_vault/func.sdc``, ``flat/func.sdc``
     - CK_CMD to CK_DAT
     - setup 2, hold 1, ``-start``
     - The launch registers are enabled in odd cycles, so they change only at edges that are also CK_DAT edges.
     - ``write_word_phase``, ``write_launch_phase`` and ``read_launch_phase`` in ``rtl/vsc_datapath.sv``
   * - from CK_DAT to ``u_datapath/rbuf_wr_data``, ``rbuf_wr_addr``, ``rbuf_wr_en``, ``read_pair_count``,
       ``line_corrected``, ``line_uncorrectable``, ``low_word_save`` and ``line_done``
     - ``vsc_vault/func.sdc``, ``flat/func.sdc``
     - CK_DAT to CK_CMD
     - setup 2, hold 1, ``-end``
     - The capture registers take CK_DAT data only in odd cycles, at the edge that coincides with the next CK_DAT
       edge.
     - ``read_capture_phase`` and ``read_pulse_phase`` in ``rtl/vsc_datapath.sv``
   * - from ``u_link_rx/request_valid``, ``request_header`` and ``request_data`` to CK_CMD
     - ``vsc_top/func.sdc``, flat
     - CK_LNK to CK_CMD
     - setup 4, hold 3, ``-end``
     - The CK_CMD side reads the request registers only in the cycle that ends at a CK_LNK edge (``link_end``).
     - ``capture_phase`` in ``rtl/vsc_link_rx.sv`` for ``entry_header`` and ``entry_data``. None for
       ``entry_valid``, ``write_pointer``, ``entry_count`` and ``room``, which see ``request_valid`` only through
       the ``capture`` term that ``link_end`` gates.
   * - from ``u_link_tx/held_header``, ``held_data``, ``sent`` and ``write_pointer`` to CK_LNK
     - ``vsc_top/func.sdc``, flat
     - CK_CMD to CK_LNK
     - setup 4, hold 3, ``-start``
     - The response registers load only in the cycle that ends at a CK_LNK edge, so they change only at edges that
       coincide with a CK_LNK edge.
     - ``launch_phase`` in ``rtl/vsc_link_tx.sv`` for ``held_header``, ``held_data`` and ``sent``. None for
       ``write_pointer``, which has no path into CK_LNK.
   * - from CK_CMD to ``dfi{k}_dat_wrdata``, ``_wrdata_en``, ``_rddata_en`` and ``_phase``
     - ``vsc_top/func.sdc``
     - CK_CMD to the virtual CK_DAT
     - setup 2, hold 1, ``-start``
     - Each vault is a Liberty view at the top, so its output arcs start at every CK_CMD edge. The vault drives
       these ports from CK_DAT registers.
     - ``dfi_data_on_ck_dat_edges`` in ``tb/vsc_tb.sv`` for data and enables. The phase output is that check's
       reference, and its toggle every two cycles is checked in ``tb/vsc_tb_dram.sv`` and reported in
       ``link_on_ck_lnk_edges``.
   * - from ``dfi{k}_dat_rddata`` and ``_rddata_valid`` to CK_CMD
     - ``vsc_top/func.sdc``
     - the virtual CK_DAT to CK_CMD
     - setup 2, hold 1, ``-end``
     - The PHY launches these ports at CK_DAT edges, and the vault samples them only with CK_DAT registers.
     - ``rddata_launch_phase`` and ``rddata_capture_phase`` in ``tb/vsc_tb.sv``, reported as
       ``dfi_read_data_on_ck_dat_edges``. The CK_DAT edges at which ``read_beats`` and ``read_pair_in`` capture
       are taken from ``dfi{k}_dat_phase``. A PHY one CK_CMD period late fails both (``make bench-cases``).

The phase registers that gate the crossings are checked against the clocks themselves. ``link_phase_aligned`` in
``vsc_link_tx`` checks that ``link_end`` falls exactly in the cycles that end at a toggle of ``lnk_phase``, a
CK_LNK register, and ``vsc_link_rx`` takes its own ``link_end`` from the same early signal through the same
register. In the vault, ``dat_even`` is the enable of the CK_DAT gate one cycle late, so it marks the CK_DAT edges
by construction. Breaking a phase fails the testbench. With ``write_word`` loaded one cycle late,
``write_word_phase`` fails, and with the response registers of ``vsc_link_tx`` loaded one cycle after the CK_LNK
edge, ``launch_phase`` fails in every run.

The launch and capture phase assertions of the data path stay on through a block reset, and the other assertions
rest while their unit is in reset. ``rst_cmd`` clears ``write_word``, ``write_launch``, ``write_high``,
``write_invert``, ``read_launch`` and the read capture registers in every cycle of the reset except the divider's
restart cycle, and data and ``rst_dat`` load them only in cycles that end at a CK_DAT edge (``dat_rise_next``, the
gate's enable, which is low in the restart cycle). The restart cycle ends at no CK_DAT edge, so no launch or capture
register of the crossings loads in it, and the first clear of a block reset falls on edge *r* + 2, where CK_DAT
rises. A reset held from power-up still clears them, because only the restart cycle is left out.

The other exceptions:

.. list-table::
   :header-rows: 1
   :widths: 24 18 20 38

   * - exception
     - SDC
     - objects
     - reason
   * - generated clock CK_DAT
     - ``vsc_vault/func.sdc``, ``flat/func.sdc``
     - ``u_dat_clock/u_gate/u_cell/GCLK``, in every vault when flat
     - The clock gate's output is the root of CK_DAT, so the tree builder sees one clock at that pin. Flat, the four
       gates form one clock because every divider restarts on the same CK_CMD edge.
   * - generated clock CK_LNK
     - ``vsc_top/func.sdc``, ``flat/func.sdc``
     - ``u_clocks/u_link_gate/u_cell/GCLK``
     - As for CK_DAT, with one edge in four.
   * - virtual clock CK_DAT, with the mean CK_CMD arrival as its latency
     - ``vsc_top/func.sdc``, and ``flat/func.sdc`` as CK_DAT_PHY
     - ``dfi{k}_dat_*`` port delays
     - The top has no CK_DAT of its own. The latency keeps these budgets counted from the same arrival as the
       top's other ports (see `DFI data budget`_).
   * - setup uncertainty between clocks
     - every ``func.sdc``
     - CK_CMD and CK_DAT, CK_CMD and CK_LNK, both directions
     - The larger figure of the two clocks, since the crossings' multicycle paths give a period of the slower
       clock. From CK_DAT and CK_LNK to CK_CMD this is more than the capture clock's 35.3 ps.
   * - case analysis 0
     - ``vsc_vault/func.sdc``, ``vsc_top/func.sdc``
     - ``scan_mode``, ``scan_en``
     - Func mode runs the clock gates and holds the scan enable off.
   * - case analysis 1
     - ``vsc_vault/shift.sdc``, ``vsc_top/shift.sdc``
     - ``scan_mode``, ``scan_en``
     - Shift mode holds the gates open and selects the scan input of every flop, so SCK reaches every register.
   * - false paths
     - ``vsc_top/func.sdc``
     - from ``scan_in*``, to ``scan_out*``
     - Nothing drives or samples the scan ports in func mode. ``scan_in`` reaches only SI pins, whose next state
       is D while ``scan_en`` is 0, and nothing outside reads ``scan_out``. Shift mode times them against SCK.
   * - maximum delay of one period with ``-ignore_clock_latency``, and no hold check
     - ``vsc_top/func.sdc`` (1,176.5 ps), ``vsc_top/shift.sdc`` (10 ns)
     - from ``rst_cmd_n``, ``rst_dat_n`` and ``rst_lnk_n``
     - The reset ports are asynchronous and enter two-flop synchronizers, so their route is bounded instead of
       given a clocked budget.

``scripts/flat_sdc.tcl`` builds the flat constraints from the top's. It replaces the top's clock and DFI data
sections with those of ``flat/func.sdc`` and adds the vault crossings under each ``u_vault_*``. The top's case
analysis, scan false paths, reset bounds and link multicycle paths hold flat as written. The DFI data ports keep
the top's budgets against CK_DAT_PHY, whose edges coincide with the vaults' CK_DAT, so they need no multicycle path
flat. Every port budget counts from the register that the top's own run chose (``at_mean_arrival`` on the vault
views), which flat timing reads from that run, because with the vaults' registers in the mean the choice moves.
CK_DAT_PHY takes its latency from the CK_CMD register chosen there. The constraints contain no clock groups,
disabled arcs or minimum delays. The vault's reset and scan ports are timed as synchronous partition ports
and carry no exception.

Clock latency plan
------------------

Latencies are measured flat from the top's ``ck_cmd`` port. The targets are for SS. At FF every latency scales by
one ratio, measured at the first tree and estimated at about 0.56 (a 520 ps path at about 290 ps).

.. list-table::
   :header-rows: 1

   * - item
     - target at SS
     - limit
   * - top tree to each vault's ``ck_cmd`` pin
     - 180 ps
     -
   * - vault CK_CMD tree, and vault CK_DAT tree with its clock gate
     - 340 ps each
     -
   * - every CK_CMD, CK_DAT and CK_LNK register
     - 520 ps, within 30 ps
     - 600 ps CK_CMD, 710 ps divided
   * - SRAM clock pins
     - one tree level (20 to 50 ps) ahead of the registers' mean
     -
   * - skew in one domain, registers and SRAM clock pins, func and shift
     - 60 ps
     - 100 ps
   * - divided edge against the coincident CK_CMD edge at each crossing pair, SS and FF
     - 60 ps
     - 60 ps

The vault's CK_CMD tree is built to match its CK_DAT tree, and the top's registers are balanced to the vaults'
arrival (180 + 340 = 520 ps), not to the shortest tree. The SRAMs are clocked early on purpose. Their inputs then
meet the macro's 50 ps hold with few buffers, and about 600 ps of spare setup at the SRAM pays for it. The SRAM
clock pins are sinks of CK_CMD and count in its skew, so their lead is held to 50 ps at most. With the top's
registers spread about 37 ps on either side of their mean (run T16), that keeps the domain near 90 ps. The kit's
view of the SRAM is typical only and sign-off derates it by 10%, so every figure through the macro is an estimate.

Floorplan
---------

The vault is a rectangle of W by 2W. W is set so that the placed vault, with taps, port buffers, clock tree, hold
buffers and repair, fills 62% of it:

- cell area 26,000 x 0.16 um2 = 4,160 um2, plus about 9% added by the flow, about 4,530 um2
- outline 4,530 / 0.62 = 7,310 um2 = W x 2W, so W = 60.5 um
- on the site grid, W = 1,120 sites of 54 nm = 60.48 um and 2W = 448 rows of 270 nm = 120.96 um

W is an estimate and is replaced by the first placed area. The first synthesis gives 4,070 um2 at ``QUEUE_DEPTH``
16, close to the 4,160 um2 assumed here, so W stands until then.

Inside the vault, the data path sits along the south edge near the DFI pins, the port registers along the north
edge, and the queue, picker and bank machines between them. The DFI command registers stand at the south edge and
drive their pins through one stage.

Pins of the vault, placed at 144 nm spacing on M3 and M5 with 1 um kept free at each corner, which gives
(60.48 - 2) / 0.144 = 406 slots per layer and 812 per edge:

.. list-table::
   :header-rows: 1

   * - edge
     - groups
     - pins
     - slots used
   * - north
     - requests 43, completions and buffer frees 25, write-buffer read 263, read-buffer write 263, configuration 21,
       clock, resets and scan 21
     - 636
     - 78%
   * - south
     - DFI command 26, DFI data 295
     - 321
     - 40%

The top's die is 4 x 60.48 = 241.92 um wide, about 242 um, and from south to north contains:

.. list-table::
   :header-rows: 1

   * - band
     - height
     - contents
   * - south channel
     - 5 um
     - DFI port buffers
   * - vault row
     - 120.96 um
     - the four vaults, abutted, vault 0 at the west
   * - channel
     - about 6.4 um
     - vault-row routing
   * - buffer band
     - 2 x 46.8 = 93.6 um
     - one SRAM column above each vault
   * - link region
     - about 20 um
     - link pipeline, router, arbiter, clocks and resets, with the link pins above it

That gives a die of about 5 + 121 + 6.4 + 93.6 + 20 = 246 um. The die size rests on W and is an estimate too.

In each vault's column the write buffer stands over the read-return buffer at the column's east side. Every SRAM is
unrotated, so its M4 pins on its west edge face a logic strip of W - 33.25 = 27.2 um at the column's west side. The
strip holds the vault's two buffer ports and the SRAM hold buffers, and runs straight from the link region down to
the vault's north edge. A rotated macro would put its M4 pins on the north or south edge, where neighbouring pins at
48 nm cannot all be reached from M5.

A column carries up to about 1,030 vertical signals. The strip offers 27.2 um of M3, M5 and M7 (756 + 567 + 425
tracks at 36, 48 and 64 nm) and the SRAMs, which block only M1 to M4, leave 33.25 um of M5 and M7 (692 + 519
tracks). That is about 2,960 tracks, so the signals take about 35% before the power straps.

The link region holds about 11,000 cells, about 1,900 um2 with the flow's additions, in 242 x 20 = 4,840 um2 (about
40%). The buffer ports add about 790 um2 to 4 x 27.2 x 93.6 = 10,200 um2 of strips, which are left mostly to
routing. The top's channels are the gaps between vaults (none, as they abut) and between the vault row and the die
edge or the buffer band. Each is 10 um or less.

These areas rest on the planned 16,000 cells of the top. The first synthesis gives about 33,400 (see `Levels and
units`_), most of the extra flops being SRAM port registers in the strips and link crossings in the link region.
The first placed top decides whether the 20 um link region must grow.

Pins of the top:

.. list-table::
   :header-rows: 1

   * - edge
     - groups
     - pins
   * - north
     - link request 558, link response and ``lnk_phase`` 527
     - 1,085
   * - south
     - ``dfi{k}_cmd_*`` and ``dfi{k}_dat_*``, 321 under each vault, and the scan pins of vaults 1 and 2 under their
       copy
     - 1,316
   * - west
     - ``ck_cmd``, ``sck``, three resets, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``, and vault 0's scan pins in the
       DFI channel
     - 31
   * - east
     - ``scan_out[7:0]``, and vault 3's scan pins in the DFI channel
     - 24

The north edge has about (242 - 2) / 0.144 = 1,666 slots per layer, so the link pins fill 65% of one layer. The
vault row fills the die's width, so the west and east pins stand in the DFI channel below the vaults' edge or beside
the buffer band and link region. Each vault chain's pins stand at the die edge nearest that copy's own scan pins,
which sit on the vault's south edge.

Signals of the vault route on M1 to M6 and those of the top on M1 to M7. M8 and M9 carry only power.

Power grid
----------

The vault's grid has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6. The top's M8 and M9 are fed
at bumps on a 40 um pitch for each rail and reach each vault's M6 pins through M7.

The static IR limit is 3% per rail. A vault's drop adds to the top's drop at the vault's pins, so the limit is shared
as 1% inside the vault (7 mV at 0.7 V) and 2% at the top (14 mV). The vault's analysis feeds it at its M6 pins, and
the top's analysis feeds it at the bumps. Each SRAM counts as 2 mW, 16 mW for the eight, and the vaults count with
their own run's power from the ``stream`` workload.

Read latency
------------

From the CK_DAT edge that samples a read's last beats to ``lnk_rsp_valid`` high, with no contention, the limit is 7
CK_LNK cycles, or 28 CK_CMD cycles. The budget in CK_CMD cycles:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - DFI input register and decode, one CK_DAT stage each
     - 4
   * - 2:1 crossing and vault output register
     - 2
   * - top input register and second buffer write
     - 2
   * - completion to the arbiter and grant
     - 2
   * - two buffer reads and the flit register
     - 4
   * - wait for the CK_LNK edge, at worst
     - 4
   * - link output register
     - 4
   * - total
     - 22

That leaves 6 cycles in hand. The vault takes 4 cycles from the sampling CK_DAT edge to the cycle in which
``rbuf_wr_en`` carries the second word, against 6 for the first two rows. Counted from the cycle in which the PHY
starts driving the last pair of beats, these are the 6 cycles given in `Data flow`_. The top takes 16 or 18 cycles from
the cycle in which ``rbuf_wr_en`` carries the second word to ``lnk_rsp_valid``, against 16 for the other five rows, and
the spread is the wait for the CK_LNK edge. A single read on an idle block therefore takes 20 or 22 cycles from the
sampling edge, within the total of 22, for every vault and PHY delays of 1 to 8 CK_DAT cycles. The testbench's
``latency`` run measures 22 CK_CMD cycles at ``QUEUE_DEPTH`` 16.

Throughput
----------

The link carries one flit per CK_LNK cycle, one line per 4 CK_CMD cycles for the block, so each of the four vaults
peaks at one line per 16 CK_CMD cycles. A line takes 8 CK_CMD cycles of the vault's DFI data bus, and each buffer
port is busy 4 cycles in 16 at that rate, so the link sets the peak.

With refresh and scrub at their reset values, a streaming read workload over all four vaults must sustain one line
per 18 cycles per vault at a queue depth of 32 or more. Refresh takes each bank for t_rfc = 52 of every 3,312 cycles
(1.6%), and a scrub read takes one line slot in 64. The 2 cycles above the peak cover these, bank conflicts and
bus turnarounds. At smaller depths the picker sees fewer row hits, so the target follows the depth:

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - cycles per line, at most
   * - 16 to 32
     - 20 - (``QUEUE_DEPTH`` - 16) / 8
   * - 32 to 48
     - 18

The ``stream`` run of the testbench prints the measured value as ``FIGURE cycles_per_line``: the CK_CMD cycles per
returned line of the slowest vault over the measured window.

At the chosen depth of 16 the table allows 20 cycles per line, but the specification's limit asks for 18 at every
depth, so 18 is the target. The ``stream`` run measures 16.03 cycles per line at depth 16, as it did at 32. The link
sets the rate, and the queues never fill on this workload (see *Models*, section "Reference model").

.. list-table::
   :header-rows: 1

   * - figure, at ``QUEUE_DEPTH`` 16
     - target
     - measured
     - run
   * - cycles per line, slowest vault
     - 18 (20 by the table above)
     - 16.03
     - ``stream``
   * - read latency, CK_CMD cycles
     - 28
     - 22
     - ``latency``

Queue depth
-----------

``QUEUE_DEPTH`` in ``rtl/vsc_pkg.sv`` is the block's sizing parameter. It was planned at 32 and may lie between 16
and 48. After the first synthesis it is set to the value within that range whose vault cell count comes nearest
26,000, and the throughput target follows from the table above.

The vault was synthesized with the flow's synthesis step (ASAP7, hierarchical, no ABC, LVT, RVT and SLVT cells) at two
depths. The figures are estimates:

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - vault cells
     - cell area
   * - 32
     - 46,258
     - 5,615 um2
   * - 16
     - 33,234
     - 4,070 um2
   * - plan
     - 26,000
     - 26,000 x 0.16 = 4,160 um2

Depth 16 comes nearest the plan both by count and by area, so ``QUEUE_DEPTH`` is 16. Between the two depths each
entry costs about (46,258 - 33,234) / 16 = 810 cells, against the plan's 300, much of it in the age matrix, which
grows as the square of the depth.

The sign-off limits set 52,000 cells for the vault and 32,000 for the top. They are ceilings at twice the first
estimates, because synthesis settings alone move a count by about half, and the size check bounds each synthesized
netlist at 1.5 times them. The depth rule above uses the first estimate of 26,000.

Scan
----

Scan flops replace plain ones after synthesis, by the project's own odb script. Chains are stitched by location after global
placement, and lockup latches join chains where they change clock domain. Each vault has 8 chains of 555 flops and
the top 8 of 1,125 or 1,126 (runs R4 and T12), and the top brings all 40 chains to its ports (``scan_in``,
``scan_out``). ASAP7's scan flop has only a QN output, so every flop inverts the shifted bit, and the shift
simulation checks each chain's polarity. A load at SCK takes 1,126 x 10 ns, about 11.3 us.

Sign-off and own checks
-----------------------

``signoff run`` judges both levels with ``signoff/vsc_vault.toml`` and ``signoff/vsc_top.toml``. The top is signed
off with all four vaults placed. The project's own scripts measure what the command does not, as listed below.

.. list-table::
   :header-rows: 1

   * - target
     - checked by
   * - setup at SS and hold at SS and FF, 5% OCV, both modes, port budgets, slew, capacitance and fanout
     - ``signoff run`` on each level
   * - timing across the vault boundary, with the DFI data ports on CK_DAT
     - flat timing script
   * - insertion delay, 600 ps CK_CMD and 710 ps divided
     - clock insertion script, SS and FF
   * - skew of 100 ps in each domain, func and shift
     - skew script
   * - divided edge within 60 ps of the coincident CK_CMD edge
     - crossing-alignment report, SS and FF
   * - utilization 62%, top channels at most 10 um
     - utilization script
   * - hold buffers under 8% of cell area, at each level
     - hold-buffer share script
   * - SLVT at most 25% of cells, at each level
     - SLVT share script
   * - every chain shifts, with its polarity
     - scan shift simulation
   * - no control output unknown after a reset held from power-up
     - four-state simulation (Icarus)
   * - the testbench on the synthesized netlist of each level
     - ``signoff run`` (gate-level simulation)
   * - static IR drop, 1% vault and 2% top
     - ``signoff run``
   * - sustained throughput
     - ``stream`` run
   * - refresh claims its busy bank exactly ``REFRESH_POSTPONE`` intervals after its due time, from release 1.2
     - ``refresh_postpone`` run

CI runs ``signoff run --only lock,design,bench`` on every landing, with mutants once the testbench passes and
coverage from RTL freeze on. It also runs the vault's flow through global placement, ``signoff run --early`` on
every level, and a script that holds the placed design and the flow settings to the floorplan and scan targets
(utilization, keep-outs, pin sides, macro orientation, chains and routing layers). ``make signoff`` rebuilds every
level from a clean checkout and runs the command and all of the project's own scripts. It takes hours and runs outside CI.

RTL freeze
----------

RTL freeze is declared on the RTL of the commit that adds this section. The only RTL changes since the first placed
runs concern the checks: after the first gate-level runs from random register values, the check enables of the
top's units wait for eight cycles of reset in a row. The vault's own units keep their first enable until the vault
is rebuilt, so that the routed vault stands. Synthesis drops the check logic. The outlines are frozen with it:

.. list-table::
   :header-rows: 1

   * - outline
     - size
     - basis
   * - vault (``vsc_vault``)
     - 60.750 x 121.500 um
     - 1,125 sites by 450 rows; 61.0% utilization after the tree and hold repair (run C1)
   * - die (``vsc_top``)
     - 243.054 x 248.400 um
     - four vaults at a pitch of 60.768 um, a multiple of the 0.144 um M3 and M5 track pitch

W came out 0.27 um wider than the plan's 60.48 um because the first placement at ``QUEUE_DEPTH`` 16 held 4,257 um2 of
cells, above the plan's 4,160 um2. Any later RTL change needs a reason from a report, a review or a failing test,
named in its commit message.
