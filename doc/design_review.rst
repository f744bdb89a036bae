Aubagne-VSC design review
=========================

The plan was reviewed before design work began, by reading the requirements and the plan alone and working concrete
cases through them by hand. The cases covered area and pin counts against the floorplan, timing budgets across the
boundaries and corners, the clock and power plans, and the design's own hazards. Nothing was run. Only faults that
could be shown with a failing case were kept. Rows R1 to R12 come from the first reading and rows S1 to S5 from a
second reading of the same documents. The plan was fixed as the table says, and the specification states the result.
Architecture changes made during implementation (D1, D2) were worked through the same way, by cases on the plan,
with nothing run for the review itself.

A row is marked covered only once its test or run exists and passes. Bench runs are named as in the testbench
(``stream``, ``latency``, ``mix`` with seeds 1 and 2, ``ecc``, ``stall``, ``config``, ``rst_cmd``, ``rst_dat``,
``rst_lnk``), and every one of them passes on the RTL of both levels. Rows whose cover is a layout run (clock tree,
skew, alignment, utilization after routing, hold-buffer share, the top's sign-off, flat timing) stay open until
that run exists.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 18 6

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - The link holds ``lnk_rsp_ready`` low for 200 CK_LNK cycles under a write stream. The vaults free their entries
       once the data are fetched, so about 190 completions pile up in the arbiter, which nothing bounds, and
       responses are lost when it overflows.
     - serious
     - ``cpl_ready`` from the top to each vault. An entry and its credit are freed only when the completion is taken,
       so back-pressure fills the queues and stops admission.
     - ``stall``, with long response stalls under write and read streams, checking one response per request
     - covered
   * - R2
     - Write W and a younger read R go to one line in an open row. Right after a read burst t_rtw holds W while R is a
       ready row hit, so R issues first and returns stale data. Write after read under t_wtr and a scrub read fail
       the same way.
     - serious
     - At insertion each entry records the youngest older conflicting entry to its line (read after read excepted)
       and is eligible only after that entry's column command. The scrubber checks queued writes the same way.
     - ``mix`` (read after write, write after read, write after write, scrub against write), queue pipeline model in
       Murphi
     - covered
   * - R3
     - ``rst_dat_n`` ends before an issued read's beats arrive, and the next read takes them as its own, so every
       later read of the vault is one line off. A write cut mid-burst leaves zeros, which form a valid codeword.
     - serious
     - Enable pipelines and beat counters stay on the command side. No column command issues until every window
       opened before the reset has closed. Those beats are dropped, their requests complete aborted, and a cut write
       carries inverted check bits.
     - ``rst_dat``, in mid-traffic, with a read in the first cycle after the reset
     - covered
   * - R4
     - A read accepted just before ``rst_lnk_n`` completes about 560 CK_CMD cycles later, after the link partner has
       reused its tag. The stale completion answers the new request, and the real answer follows as a duplicate.
     - serious
     - A link epoch bit travels with every request (``req_epoch``, ``cpl_epoch``). The arbiter drops completions of
       the other epoch and frees their buffer lines and entries.
     - ``rst_lnk``, in mid-traffic, with tags reused in the first cycle after the reset
     - covered
   * - R5
     - At the top each vault is a Liberty view, so a CK_DAT declared on the vault's divider matches nothing, and the
       DFI data ports are timed in one CK_CMD cycle, leaving 1,176.5 - 940 - 35.3 = 201 ps for the vault.
     - serious
     - The top's SDC times ``dfi{k}_dat_*`` against a virtual CK_DAT with CK_DAT's period and 70.6 ps of setup
       uncertainty, with a multicycle of 2 for setup and 1 for hold from and to CK_CMD, a written reason and a
       check that these ports change only at CK_DAT edges. Flat timing uses the same virtual clock, and the vault's
       run times them on its CK_DAT with 70 ps of the budget left to the top's port buffer and channel wire.
     - the top's sign-off run in func mode, the flat timing script
     - open
   * - R6
     - Facing SRAM pairs, 76.5 um wide, centred over 58 um vaults start at -9.25 um and end at 241.25 um on a 232 um
       die. Their logic regions sit over the wrong vaults, and 1,040 SRAM pins enter one 10 um channel with at least
       309 wires left to escape. Rotated macros would put their M4 pins where 48 nm neighbours cannot be reached.
     - serious
     - One column per vault, both SRAMs unrotated at its east side, pins facing a logic strip of W - 33.25 um that
       runs from the link region to the vault. Channels are the gaps between vaults and between the vault row and
       the die edge or the buffer band, each 10 um or less.
     - the first placed top, with a global route of the buffer band, and the floorplan check in CI
     - covered: runs T1 and T2 place the columns as planned, a trial global route of T1 left no overflow on M2 to
       M7, and the floorplan check passes the placed top and refuses a mirrored SRAM
   * - R7
     - 2,112 SRAM inputs need 50 ps of hold. Clocked in the same 30 ps window as their launching flops, each needs 26
       to 40 ps of delay at FF, two buffers, 308 to 770 um2 against a cap of about 223 um2 (8% of the top's cells).
     - serious
     - The SRAM clock pins are one tree level (30 to 50 ps) early, which their 600 ps of spare setup pays for.
     - the hold-buffer share script at the top after the clock tree
     - open
   * - R8
     - 62% of a 58 x 116 um vault is 4,171 um2, and 26,000 x 0.16 um2 already fills it. Taps, port buffers, tree and
       hold buffers take it to about 67% before repair.
     - serious
     - W comes from the placed area at 62% with the flow's additions, about 60.5 um, so the die is about 242 um
       wide. The outline is frozen only at RTL freeze.
     - the utilization script on the first placed vault
     - open
   * - R9
     - The vault's CK_CMD tree is padded to match the CK_DAT divider (113 to 147 ps at SS). In shift mode the mux skips
       the divider, so the CK_DAT registers get SCK that much early, skew passes 100 ps, and chain hops between the
       two need lockups or 55 to 69 ps of hold delay at FF.
     - serious
     - Both divided clocks are clock gates on CK_CMD (D1), held open by ``scan_mode`` in shift mode. The gated
       clock is one cell behind CK_CMD in both modes, so the trees keep their balance in shift mode without a
       matched delay. Skew is measured in both modes.
     - the skew script in shift mode, the scan shift simulation
     - open
   * - R10
     - The cell-count rule can set ``QUEUE_DEPTH`` between 16 and 32, where no throughput target is stated.
     - moderate
     - The target follows the depth: 18 cycles per line at 32 or more, 20 at 16, and a straight line between. The
       count rule stays, since the requirements accept 16 to 48 after trial synthesis.
     - ``stream``, its cycles per line at the chosen depth (16.03 at depth 16, against 18)
     - covered
   * - R11
     - A single window of 520 ps plus or minus 30 ps cannot hold at FF, where the tree runs at about 290 ps.
     - moderate
     - The targets are for SS and scale at FF by the ratio measured at the first tree.
     - the clock insertion script and the crossing-alignment report, at SS and FF
     - open
   * - R12
     - A DFI command register at 520 ps of clock latency seems to leave 125 ps for clock-to-output within 671 ps.
     - none
     - Not a fault. Port budgets count from the mean clock arrival at the port registers, so the tree latency
       cancels and about 645 ps remain for about 150 ps of clock-to-output and drive. The registers still stand at
       the south edge with one drive stage.
     - the top's sign-off run in func mode
     - open
   * - S1
     - ``rst_cmd_n`` alone pulses while bank 3 has row 5 open and bank 4 is refreshing. The bank machines restart
       idle, but the DRAM keeps its state, so a request to bank 3 row 7 sends ACT to an open bank and one to bank 4
       breaks t_rfc. Beats of reads from before the reset can be taken for new ones. A DRAM model that resets with
       the block hides all of it.
     - serious
     - After the reset each vault sends no command and ignores ``rddata_valid`` for ``INIT_WAIT`` (512) cycles,
       then sends PREA and waits ``t_rp``. ``lnk_req_ready`` stays low until every vault is through.
     - ``rst_cmd`` run (``rst_cmd_open_rows_refresh``), with a DRAM model that keeps its rows, refreshes and read
       data across the block's reset
     - covered
   * - S2
     - With a write latency of 12, a WR in odd cycle 101 needs its first beat at 113, but the DFI data registers
       change only at 112 or 114 and move aligned beat pairs, so the line lands one beat off. A read in an odd cycle
       mixes its beats in pair assembly. A PHY model that follows the enables hides it.
     - serious
     - RD and WR issue only in even cycles, through a registered phase term in column eligibility. Read and write
       latencies are even, and bit 0 of each register is ignored.
     - the ``column_commands_even`` check of every run, with a PHY model that places beats by the programmed
       latency, and ``config`` with odd latencies written
     - covered
   * - S3
     - A read with tag 7 waits in a queue in epoch 0. Two link resets take the epoch to 1 and back to 0 before it
       completes, and the host reuses tag 7. The old completion matches the epoch, so the host takes the wrong data
       and later gets a second response. One link reset at a time passes.
     - serious
     - At the end of a link reset the epoch toggles only once no request carrying the new value is outstanding, and
       ``lnk_req_ready`` stays low until then. Every completion that arrives before the toggle is dropped.
     - ``rst_lnk`` run (``link_resets_stale_epoch``), with two resets close together while old reads are queued,
       and their tags reused
     - covered
   * - S4
     - ``rst_dat_n`` cuts a scrub rewrite of a line with one corrected bit after three beats. The cut write is
       poisoned, but no request reports or repeats it, so a recoverable line now reads uncorrectable while its data
       are still in the scrubber's line register.
     - serious
     - The scrubber keeps its line register until the rewrite's window closes with no reset, and repeats a cut
       rewrite before any demand access to the line.
     - ``rst_dat`` run (``rst_dat_scrub_rewrite``), cutting a scrub rewrite after an injected single-bit error,
       then reading the line at once
     - covered
   * - S5
     - A write cut after four beats leaves beats 4 to 7 poisoned, and later a bit flips in beat 2. A scrub read sees
       one corrected and four uncorrectable beats and rewrites the line, and the encoders give the bad beats valid
       check bits. The next read returns bad data as clean.
     - serious
     - A line with any uncorrectable beat has status uncorrectable and is never rewritten.
     - ``ecc`` run (``corrected_and_uncorrectable_line``), with corrected and uncorrectable beats in one line, a
       scrub pass, then a read
     - covered
   * - D1
     - CK_DAT is taken from a divider flop on CK_CMD. In a zero-delay netlist simulation the flop's output changes in
       the same step as the CK_CMD registers, so the CK_DAT registers sample data launched at that very edge. Every
       transfer from CK_CMD into CK_DAT or CK_LNK is taken one divided-clock edge early, and the netlist runs of the
       testbench fail on a design that is correct in silicon.
     - serious
     - Both divided clocks are CK_CMD through a clock gate (the kit's ICG cell) enabled by a phase register. The
       gate's output follows CK_CMD through logic, so the divided registers sample the old values.
     - gate-level simulation of the testbench on the netlist of each level
     - open
   * - D2
     - ``rst_cmd_n`` is held low from power-up. The synchronized reset is asserted from the first cycle, so a divider
       that restarts on the start of the reset sees no start edge. The four CK_DAT dividers and the CK_LNK divider
       keep their power-up phases, CK_LNK edges no longer fall on CK_DAT edges, and the multicycle crossings capture
       at the wrong edges.
     - serious
     - Every divider restarts on both edges of the synchronized ``rst_cmd``, in the first cycle of the reset and in
       the first cycle after it.
     - the four-state simulation from a reset held from power-up (passes), and gate-level simulation from all-ones
       starts
     - open

The same readings found these parts sound: the read latency (22 of 28 CK_CMD cycles), the link, DFI and SRAM port
throughput, the multicycle pairs, the 3% uncertainties, the data widths and beat counts, the vault and link pin
counts, the IR split, the picker loop in RVT at SS, and the divider phase alignment through the shared reset for a
reset that has a start edge (D2 covers one that has none).

Later work that changes the architecture gets the same review, and its rows are added here.

Release 2.0
-----------

The plan of release 2.0 (clock gating and spare cells) was read against the requirements in one round, before any
design work on it. Rows R13 to R15 are faults found and fixed in the plan. R16 and R17 were checked and are not
faults.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 18 6

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R13
     - Every register resets synchronously, and a gate enabled only by its functional event stays closed through
       ``rst_cmd_n``, since no port accepts a transfer then. The configuration registers keep their power-up state,
       so a read in the first cycle after reset loads tRCD from an unknown register and never issues. A warm
       ``rst_cmd_n``, or a ``rst_dat_n`` with no data window open, leaves gated groups uncleared.
     - high
     - Each gate's enable is its functional enable or the synchronous reset of the group's domain.
     - the locked bench's reset runs (each reset alone in mid-traffic, and an access in the first cycle after), and
       the four-state simulation, which must reach every gated group
     - open
   * - R14
     - An age matrix gate enabled by the issue puts the pick itself on a gate's enable pin. From the ready bits
       through the pick to the gate, the path meets the gate's earlier clock and setup in place of a flop's, and the
       picker loop of 1,141 ps can take no added stage.
     - medium
     - The age matrix stays free, with every other register that the picker loop reads (256 flops at depth 16).
     - setup at SS in sign-off, and the picker's worst path in the run record
     - open
   * - R15
     - A gated CK_CMD branch at 550 ps and a gated CK_DAT branch at 490 ps each meet a 520 +/- 30 ps window, yet
       their pair is 60 ps apart, the whole limit, and a pair up to 100 ps apart passes a skew check by domain.
     - medium
     - The clock stage checks the alignment of every crossing pair at SS and FF, gated ends included, and stops
       above 50 ps, which leaves 10 ps for the route.
     - the clock stage's own report, and the crossing-alignment reports of the final databases
     - open
   * - R16
     - Claim: the vault views carry no power, so the top's total counts each vault at zero and 74.0 mW cannot be
       met.
     - none
     - Sign-off counts each copy of a hardened block at its own run's power. Release 1.1 agrees: 81.63 mW is
       17.2 mW of the top's own logic, 4 x 7.24 mW of vaults and 35.5 mW for the eight SRAMs.
     - T16 sign-off power
     - not a fault
   * - R17
     - Claim: the top stays above its planned cell count, about 38,000 cells against 32,000.
     - none
     - The planned count lets the synthesized netlist hold 1.5 times it (48,000). Release 1.1's top synthesizes to
       40,152 cells and passes, and gating lowers that.
     - T16 synthesis
     - not a fault

The same reading dropped the link transmit payload from the gated groups, since a read stream keeps it loaded in
about 0.9 of CK_LNK cycles.

