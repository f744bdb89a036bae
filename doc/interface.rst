Aubagne-VSC interface
=====================

Aubagne-VSC takes read, write and configuration requests from the link transaction layer as 512-bit flits, schedules
them onto four DRAM vaults through one DFI command interface and one DFI data interface per vault, and returns one
response flit per request under the request's tag. This note gives what can be seen at the ports and registers of
``vsc_top`` and of the vault partition ``vsc_vault``, in enough detail to verify the block from it. Sizes and
encodings are also in ``rtl/vsc_pkg.sv``.

Clocks and cycles
-----------------

All timing below is counted in CK_CMD cycles (1.1765 ns). Cycle *n* starts at CK_CMD rising edge *n*. A registered
output that changes at edge *n* holds its value in cycle *n*.

CK_DAT (divide-by-2) and CK_LNK (divide-by-4) are synchronous to CK_CMD. Their phase is set by ``rst_cmd_n`` (see
`Resets`_), so every CK_LNK rising edge coincides with a CK_DAT rising edge and every CK_DAT rising edge with a
CK_CMD rising edge. A CK_CMD cycle that starts at a CK_DAT rising edge is called an even cycle. The ports
``lnk_phase`` and ``dfi{k}_dat_phase`` toggle at every rising edge of their clock, so a neighbour can find the
phase. Both rest at 0 while ``rst_cmd_n`` is in effect, and ``lnk_phase`` keeps toggling through link resets.
After the release of ``rst_cmd_n``, ``lnk_phase`` first toggles at edge *s* or *s* + 4 and ``dfi{k}_dat_phase`` at
*s* + 4 (*s* as in `Resets`_), and then at every rising edge of its clock.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - use
   * - ``ck_cmd``
     - in
     - 1
     -
     - 850 MHz main clock
   * - ``sck``
     - in
     - 1
     -
     - scan shift clock, 100 MHz, used when ``scan_mode`` is 1
   * - ``rst_cmd_n``, ``rst_dat_n``, ``rst_lnk_n``
     - in
     - 1 each
     - async
     - resets, active low, see `Resets`_
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - static
     - 0 in functional mode, 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40 each
     - SCK
     - scan chains (8 top chains, then 8 for each vault in vault order)
   * - ``lnk_req_valid``, ``lnk_req_ready``
     - in, out
     - 1 each
     - CK_LNK
     - request handshake
   * - ``lnk_req_header``
     - in
     - 44
     - CK_LNK
     - request header
   * - ``lnk_req_data``
     - in
     - 512
     - CK_LNK
     - write line or configuration payload
   * - ``lnk_rsp_valid``, ``lnk_rsp_ready``
     - out, in
     - 1 each
     - CK_LNK
     - response handshake
   * - ``lnk_rsp_header``
     - out
     - 12
     - CK_LNK
     - response header
   * - ``lnk_rsp_data``
     - out
     - 512
     - CK_LNK
     - read line
   * - ``lnk_phase``
     - out
     - 1
     - CK_LNK
     - toggles at every CK_LNK rising edge
   * - ``dfi{k}_cmd_cs_n``, ``_act_n``, ``_ras_n``, ``_cas_n``, ``_we_n``
     - out
     - 1 each
     - CK_CMD
     - DFI command of vault *k*
   * - ``dfi{k}_cmd_bank``
     - out
     - 4
     - CK_CMD
     - bank
   * - ``dfi{k}_cmd_address``
     - out
     - 17
     - CK_CMD
     - row or column address
   * - ``dfi{k}_dat_wrdata``
     - out
     - 144
     - CK_DAT
     - two write beats of 72 bits (phase 0 in [71:0])
   * - ``dfi{k}_dat_wrdata_en``
     - out
     - 2
     - CK_DAT
     - write beat enable per phase
   * - ``dfi{k}_dat_rddata_en``
     - out
     - 2
     - CK_DAT
     - read beat enable per phase
   * - ``dfi{k}_dat_rddata``
     - in
     - 144
     - CK_DAT
     - two read beats of 72 bits (phase 0 in [71:0])
   * - ``dfi{k}_dat_rddata_valid``
     - in
     - 2
     - CK_DAT
     - read beat valid per phase
   * - ``dfi{k}_dat_phase``
     - out
     - 1
     - CK_DAT
     - toggles at every CK_DAT rising edge

In every beat, bits [63:0] are data and bits [71:64] are the check bits.

Link protocol
-------------

A transfer takes place at a CK_LNK rising edge at which both valid and ready are high. The link partner holds a
request's valid, header and data until it is taken. The block holds ``lnk_rsp_valid``, ``lnk_rsp_header`` and
``lnk_rsp_data`` until the response is taken, and drives the header and data to zero while ``lnk_rsp_valid`` is low.

Request header:

=========  ==========  =====================================================
bits       field       values
=========  ==========  =====================================================
[7:0]      tag         returned unchanged in the response
[41:8]     address     34-bit byte address
[43:42]    opcode      0 read, 1 write, 2 configuration write, 3 reserved
=========  ==========  =====================================================

The block never compares tags, so outstanding requests may share one.

The address selects one 64-byte line. Its bits [5:0] are ignored. The rest are decoded as:

=========  ==============================================
bits       field
=========  ==============================================
[7:6]      vault
[11:8]     bank
[16:12]    column (line within the row)
[33:17]    row
=========  ==============================================

A write carries its line in ``lnk_req_data``, bytes in address order from bit 0. A configuration write carries its
register in the payload and ignores the header address:

===========  ==================================================
data bits    field
===========  ==================================================
[3:0]        register index (see `Configuration registers`_)
[5:4]        vault
[6]          1 writes the register of all four vaults
[31:16]      value
===========  ==================================================

Response header:

=========  ==========  =======================================================
bits       field       values
=========  ==========  =======================================================
[7:0]      tag         the request's tag
[9:8]      opcode      the request's opcode
[11:10]    status      0 clean, 1 corrected, 2 uncorrectable, 3 aborted
=========  ==========  =======================================================

Every accepted request gets exactly one response, except those that a link reset drops. A read returns its line in
``lnk_rsp_data`` with status clean, corrected (at least one beat had a single-bit error, which was corrected) or
uncorrectable (at least one beat had an error that the code detects but cannot correct, whatever the other beats
show). An uncorrectable line is returned with every correctable beat corrected and the other beats as read. A
write, a configuration write and a reserved opcode return zero data. A write has status clean, or aborted when a
data-path reset cut it (see `Resets`_). A reserved opcode is answered with status aborted and has no other effect.
An aborted read returns zero data.

The block admits a request only when the target vault has a free queue entry and, for a read, a free line in the
vault's read-return buffer, or for a write, a free line in its write buffer. Requests wait in order at the link:
a request that cannot be admitted holds back those behind it.

DFI command interface
---------------------

One command at most is sent in each CK_CMD cycle.

==========  =====  ======  ======  ======  =====  ======  ===================================
command     cs_n   act_n   ras_n   cas_n   we_n   bank    address
==========  =====  ======  ======  ======  =====  ======  ===================================
none        1      1       1       1       1      0       0
ACT         0      0       1       1       1      bank    row
RD          0      1       1       0       1      bank    column in [7:3], other bits 0
WR          0      1       1       0       0      bank    column in [7:3], other bits 0
PRE         0      1       0       1       0      bank    0
PREA        0      1       0       1       0      0       bit 10 set, other bits 0
REF         0      1       0       0       1      bank    0 (refreshes that bank alone)
==========  =====  ======  ======  ======  =====  ======  ===================================

The block keeps an open-page policy. It issues commands that meet every rule below, with the values held in the
configuration registers. All spacings are counted from command to command in CK_CMD cycles.

==================================================  ============================
rule                                                at least
==================================================  ============================
ACT to RD or WR, same bank                          ``t_rcd``
PRE to ACT or REF, same bank; PREA to any ACT/REF   ``t_rp``
ACT to PRE, same bank                               ``t_ras``
ACT to ACT, same bank                               ``t_rc``
RD to PRE, same bank                                ``t_rtp``
WR to PRE, same bank                                ``t_wtp``
REF to any command, same bank                       ``t_rfc``
ACT or REF to ACT or REF, other bank                ``t_rrd``
five ACT commands, first to fifth                   ``t_faw``
RD or WR to RD or WR, any bank                      ``t_ccd`` (taken as 8 if below)
WR to RD, any bank                                  ``t_wtr``
RD to WR, any bank                                  ``t_rtw``
==================================================  ============================

A spacing counts with the value in force when its first command is issued. A ``t_ccd`` raised between two columns,
for example, first applies to the spacing that starts at the second of them.

Further rules:

- ACT goes only to a precharged bank, RD and WR only to the bank's open row, and REF only to a precharged bank.
- RD and WR are sent only in even cycles, so that every line starts on a CK_DAT edge.
- A bank refresh (REF) is due for bank *b* first *b* + 1 refresh intervals (``refresh_interval``) after
  initialisation ends and then once every 16 intervals, so the banks are staggered one interval apart.
- A due refresh claims its bank as given in `Picking order`_. From release 1.2 ``REFRESH_POSTPONE`` is 2, and
  every bank is refreshed at least once in every window of 20 refresh intervals, counted from the end of
  initialisation. In release 1.1 the postponement is 4 intervals and the window 24. The window is derived in
  *Aubagne-VSC specification*, section "Refresh and scrub".
- No command goes to a bank between its REF and the end of ``t_rfc``.
- At most 16 reads and 16 writes are in flight in a vault, counted from the column command to the outcome.

DFI data interface
------------------

The data interface runs at a 1:2 ratio: each CK_DAT cycle carries two beats, phase 0 first. A line is eight beats,
so it takes four CK_DAT cycles. Beat *i* of a line carries bytes 8\ *i* to 8\ *i* + 7 of the line.

- Write: for a WR in cycle *c*, ``wrdata_en`` is ``11`` and ``wrdata`` carries beats 0 to 7 in the four CK_DAT
  cycles that start at cycles *c* + WL, *c* + WL + 2, *c* + WL + 4 and *c* + WL + 6 (WL = ``write_latency``).
  ``wrdata`` is zero in every CK_DAT cycle whose ``wrdata_en`` is ``00``.
- Read: for a RD in cycle *c*, ``rddata_en`` is ``11`` in the four CK_DAT cycles that start at cycles *c* + RL
  to *c* + RL + 6 (RL = ``read_latency``). The PHY returns the beats in command order, two at a time with
  ``rddata_valid`` at ``11``, from 1 to 8 CK_DAT cycles after the matching ``rddata_en`` cycle. A CK_DAT cycle
  whose ``rddata_valid`` is not ``11`` carries no beats. Outside ``INIT_WAIT`` the PHY sends no beats while no
  read waits, and the assertion ``pairs_expected`` (``rtl/vsc_datapath.sv``) reports any.
- ``read_latency`` may be set from 4 to 62 and ``write_latency`` from 8 to 62. Both are even, and only bits [5:1]
  are used. The least write latency is set by the write-buffer fetch (see `Vault partition ports`_).
- Neither latency may be changed while a data window is open.

Every beat carries a (72,64) SEC-DED code. Data bit *j* (0 to 63) is covered by the check bits set in column
*h*\ (*j*), where *h*\ (0), *h*\ (1), ... are the 8-bit values of weight 3 or 5 in increasing numeric order
(7, 11, 13, 14, 19, ...). Check bit *i* is the exclusive OR of the data bits whose column has bit *i* set. On a
read the syndrome is the received check bits XOR the check bits recomputed from the received data:

- zero: the beat is clean;
- equal to a data column or to a single bit: that bit is flipped back and the beat is corrected;
- any other value: the beat is uncorrectable.

Configuration registers
-----------------------

Each vault has its own set. A register write applies to commands issued after it reaches the vault. A value must
never be set below the DRAM device's own limit. Reset values suit the PHY and device that the testbench models.

=====  ========================  =====  =======  ===============================================
index  name                      bits   reset    meaning
=====  ========================  =====  =======  ===============================================
0      ``t_rcd``                 8      12       see DFI rules
1      ``t_rp``                  8      12
2      ``t_ras``                 8      28
3      ``t_rc``                  8      40
4      ``t_rtp``                 8      8
5      ``t_wtp``                 8      34
6      ``t_rfc``                 8      52
7      ``t_rrd``                 8      4
8      ``t_faw``                 8      20
9      ``t_ccd``                 8      8        a value below 8 is stored as 8
10     ``t_wtr``                 8      26
11     ``t_rtw``                 8      14
12     ``read_latency``          8      16       4 to 62, bit 0 is cleared on write
13     ``write_latency``         8      12       8 to 62, bit 0 is cleared on write
14     ``refresh_interval``      12     207      cycles between bank refreshes (tREFI / 16)
15     ``scrub_interval``        16     1024     cycles between scrub reads, 0 stops new ones
=====  ========================  =====  =======  ===============================================

Bits of the value above a register's width are ignored. The router answers a configuration write with status clean
when it sends the write to the vaults. The response reaches the link at least 8 CK_CMD cycles later, after every
addressed vault has written the register.

Scrubbing
---------

The scrubber of each vault reads the vault's lines in order (bank fastest, then column, then row), one line every
``scrub_interval`` cycles. It has its own queue entry, which holds no credit. Writing 0 to ``scrub_interval`` stops
new scrub reads, and a scrub read already queued still finishes. A scrub read waits for every demand write to its
line that was queued before it. It may pass older demand reads, and no demand request waits for it. A scrub read cut
by a data-path reset is skipped, and the line is read again on the next pass.

If the line has a corrected beat and no uncorrectable beat, a rewrite becomes pending, and the scrubber writes the
corrected line back from its own line register. A line with any uncorrectable beat is never written back.

- A demand write to the line that enters the queue after the scrub read was queued and before the rewrite's WR is
  sent cancels the rewrite.
- Otherwise the column of every demand read and write to the line waits from the time the rewrite is pending until
  its outcome, which comes after its last beat has been sent. Its ACT or PRE may go, because it opens the
  rewrite's row.
- A rewrite cut by a data-path reset is repeated before any demand access to the line. A repeat is never cancelled.

Scrub commands take the lowest priority, but a scrub command that has waited one ``scrub_interval`` goes ahead of
demand requests (see `Picking order`_).

Where requests meet
-------------------

=====================================================  =================================================================
case                                                   outcome
=====================================================  =================================================================
read after write, same line                            the read returns the write's data
write after read, same line                            the read returns the data from before the write
write after write, same line                           the younger write's data remains
read after read, same line                             order free
request arriving as an older one to its line issues    the older column command counts as seen, and order holds
requests to different lines                            order free, as the `Picking order`_ decides
completions of one vault                               finished requests are offered round robin, order free
responses across vaults                                the order in which completions reach the arbiter
completions reaching the arbiter in one cycle          vault 0 to 3 in that order, then the router's own answers
demand request against a due refresh of its bank       the refresh waits up to ``REFRESH_POSTPONE`` intervals, then claims it
scrub read against an older queued write to the line   the scrub read waits for the write
scrub read against an older queued read to the line    order free
demand write between scrub read and rewrite's WR       the rewrite is cancelled, the demand data remains
demand access while a rewrite is pending               the access waits until the rewrite's outcome
scrub rewrite cut by a data-path reset                 the rewrite is repeated before any demand access to the line
vault against router or arbiter at one buffer          the vault's access goes first, the other waits
configuration write during traffic                     applies to commands issued after it lands, order free
=====================================================  =================================================================

Picking order
~~~~~~~~~~~~~

Each vault picks at most one command per cycle. Among the requests whose command is legal, it takes the first of:

#. a refresh that has claimed its bank
#. an overdue scrub command, which has waited one ``scrub_interval``
#. a demand row hit, oldest first
#. any other demand command, oldest first
#. the scrub command

ACT and PRE go to a bank only for the bank's owner, which is the first of: a refresh that has claimed the bank, an
overdue scrub that waits for no demand write, the oldest waiting entry to the bank, a due refresh, and the scrub.
Every other requester uses only the row that is open. This avoids livelock between requesters that want different
rows of one bank. An owner never waits for a requester that does not own the bank, because a scrub read that waits
for an older demand write leaves the bank to the demand entries, and a demand entry waits only for older demand
entries to its line.

A due refresh claims its bank at once when no demand request waits for it, and otherwise ``REFRESH_POSTPONE``
intervals after its due time. A claimed refresh keeps the bank until its REF.

Three rules keep the order fair:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - rule
     - effect
   * - direction turn
     - A column that has waited ``TURN_WAIT`` (24) cycles for the data bus direction holds back columns of the other
       kind until it goes or no column of its kind waits any more. When a PRE closes the row of the waiting column,
       columns of the other kind go again 6 cycles after the PRE.
   * - miss turn
     - After ``HIT_STREAK`` (16) columns while any queued request that owns its bank and is not held by a
       same-line dependency needs an ACT or PRE, columns are held until an ACT or PRE has gone out. Columns go again
       4 cycles after that ACT or PRE.
   * - fresh row
     - A newly opened row is not precharged before its first column, except during a miss turn.

Resets
------

The three reset ports are asynchronous and active low, and each must stay low for at least 8 CK_CMD cycles. Each is
synchronized into CK_CMD by two registers at the top and then passes the distribution registers to every unit. A port
change in cycle *a* is seen by the top's CK_CMD logic, apart from the link logic (below), from cycle *a* + 4 or
*a* + 5, and by each vault's CK_CMD logic one cycle later, from cycle *s* (*a* + 5 or *a* + 6), behind the vault's
input register. CK_CMD outputs follow one cycle after their logic. The data path's CK_DAT registers take it at the
second CK_DAT edge after *s*, so the DFI data ports follow it from the first CK_DAT cycle that starts at or after
*s* + 3.

No port accepts a transfer while the logic behind it is in reset. The link ports and the logic behind them take a
reset at the first CK_LNK edge from cycle *a* + 4 (or *a* + 5), by cycle *a* + 8: ``lnk_req_ready`` and
``lnk_rsp_valid`` fall at that edge, the link request registers, and on ``rst_cmd_n`` the request queue, enter reset
at it, and the router and the arbiter take a link reset one cycle later. At the start of ``rst_cmd_n`` the CK_LNK
divider keeps an edge within two cycles of its restart for this. A request taken at that edge enters logic that is
not yet in reset and is dropped with it. At the end of a reset the link logic leaves reset at the first CK_LNK edge
after the top's logic does, and ``lnk_req_ready`` rises one CK_LNK cycle later at the earliest.

``rst_cmd_n``
~~~~~~~~~~~~~

``rst_cmd_n`` resets every register. Every divider restarts its phase on both edges of the reset as the logic sees
it, in the first cycle of the reset and in the first cycle after it, so a reset held from power-up also aligns them.
When the reset ends, each vault waits ``INIT_WAIT`` (512) cycles, because the DRAM has no reset of its own and may
still hold open rows, a refresh or read data in flight. During that wait the vault sends no command and ignores
``rddata_valid``. It then sends PREA, waits ``t_rp`` and starts serving. ``lnk_req_ready`` stays low until every
vault has finished this sequence.

The refresh window restarts at the end of initialisation. Across ``rst_cmd_n`` a bank can therefore go up to
2 (16 + ``REFRESH_POSTPONE``) intervals plus the reset and ``INIT_WAIT`` without a REF, and DRAM contents are not
kept.

``rst_dat_n``
~~~~~~~~~~~~~

``rst_dat_n`` clears the data registers of every vault's data path. The DFI enable pipelines and beat counters
belong to the command side and keep running. Refresh goes on. From cycle *s*, no RD or WR is sent until the reset
has ended and every data window opened before it has closed.

- A column command already in the issue stage when the vault sees the reset is dropped and sent again later. It has
  opened no window, so its request completes normally.
- A read's window is open from its RD to the cycle in which its second word is written to the read-return buffer. A
  read whose window contains *s* completes with status aborted and its beats are dropped. Its first word may
  already be in its buffer line.
- A write with its WR in cycle *c* is cut when *s* is at most *c* + WL + 3, the last cycle in which its final beats
  can still be changed. A cut write completes with status aborted, and each of its beats sent from the first CK_DAT
  cycle that starts at or after *s* + 3 carries its check bits inverted, so a later read reports the line
  uncorrectable. A write whose last beats had left by then completes clean.
- A cut scrub read is skipped and a cut scrub rewrite is repeated (see `Scrubbing`_).

``rst_lnk_n``
~~~~~~~~~~~~~

``rst_lnk_n`` clears the link pipelines. While it is in effect, ``lnk_req_ready`` and ``lnk_rsp_valid`` are low.
Requests still queued at the link when it takes effect are dropped and never answered. A request taken up to and at
the CK_LNK edge at which ``lnk_req_ready`` falls is dropped too.

Every request carries a link epoch bit, which comes back with its completion. At the end of each link reset the
epoch toggles, as soon as no request of the new epoch value is outstanding, and ``lnk_req_ready`` stays low until it
has toggled. From the start of a link reset until the toggle, the arbiter keeps taking completions from the vaults
and drops every one, those already in its FIFO included. After the toggle it drops completions and response flits
of the other epoch, and it compares the epoch again when a completion leaves its FIFO. Dropped requests free their
buffer lines and queue entries, and their writes still complete in DRAM.

Figures
-------

- Read latency, from the CK_DAT edge that samples a read's last beats to ``lnk_rsp_valid`` high with no contention,
  is at most 28 CK_CMD cycles (7 CK_LNK cycles).
- The link carries one flit per CK_LNK cycle, so with all four vaults busy each vault returns at most one line every
  16 CK_CMD cycles. A single busy vault can return one line every 8 cycles, the rate of its DFI data bus. With refresh
  and scrub at their reset values, a streaming read workload over all four vaults sustains one line every 18 cycles
  or better per vault, at the block's ``QUEUE_DEPTH`` of 16.

Service guarantees
------------------

The scheduler never idles while it has legal work, and its background work keeps to a schedule. The testbench holds
the block to these bounds.

- No command cycle is left empty while the oldest request that owns a bank, or a row hit, has a legal next command.
  Legal means the DFI rules with the registers in force and the picking order. Commands to one bank are at least 2
  cycles apart, and an ACT is at least 2 cycles after any ACT or REF.
- A request taken at the link gets its first command within 24 cycles when no vault has more than 12 older requests
  outstanding, no response is held back, and no older request or refresh wants its bank.
- After ``rst_cmd_n``, PREA is sent in cycle *s* + ``INIT_WAIT`` + 1 and initialisation ends ``t_rp`` later.
- A REF is never sent before it is due, and owed refreshes are served oldest first. A due refresh whose bank has no
  demand is sent within max(``t_ras``, ``t_wtp``, ``t_rtp``) + ``t_rp`` + max(``t_rrd``, ``t_faw``) + 16 cycles of its
  due time, or of the previous REF if refresh has fallen behind. While demand has waited for the bank since before
  the refresh was due, the refresh claims the bank exactly ``REFRESH_POSTPONE`` intervals after its due time (2 from
  release 1.2, 4 in release 1.1), and its PRE and REF follow within the same closing time. Commands to the bank that
  were picked before the claim still reach the DFI up to 4 cycles after it.
- When refresh has fallen behind, only the oldest owed refresh claims its bank, ``REFRESH_POSTPONE`` intervals after
  its due time or right after the previous REF, whichever is later.
- After a write to ``refresh_interval`` an idle vault settles within a few intervals to refreshes one new interval
  apart.
- Scrub reads are queued at least ``scrub_interval`` apart. On an idle vault they are ``scrub_interval`` apart within
  ``t_rfc`` + ``t_wtp`` + ``t_rp`` + ``t_rcd`` + 32 cycles, the first counted from the end of initialisation. A new
  interval applies from the next scrub read.
- A demand write that reaches the queue at least 20 cycles before a scrub rewrite's WR cancels the rewrite.
- A column that waits for the other direction of the data bus is sent within 24 + ``TURN_WAIT`` + ``t_rtw`` (or
  ``t_wtr``) + 2 max(``t_ccd``, 8) + 16 cycles of being taken, plus ``t_rfc`` and the closing time of its bank if the
  bank is refreshed meanwhile.
- A register write applies to commands at the latest 64 cycles after its response.

Vault partition ports
---------------------

Every vault port is registered on both sides and timed on CK_CMD, except the DFI ports. The vault's ``rst_cmd_n``
and ``rst_dat_n`` are synchronous to CK_CMD, active low, and come from the top's reset pipeline.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``ck_cmd``
     - in
     - 1
     - CK_CMD, or SCK in shift mode
   * - ``rst_cmd_n``, ``rst_dat_n``
     - in
     - 1 each
     - synchronous resets, active low
   * - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - scan
   * - ``req_valid``
     - in
     - 1
     - a request for the queue is presented in this cycle
   * - ``req_opcode``
     - in
     - 1
     - 0 read, 1 write
   * - ``req_address``
     - in
     - 26
     - line address ``{row, column, bank}``
   * - ``req_tag``, ``req_slot``, ``req_epoch``
     - in
     - 8, 5, 1
     - tag, buffer line (write buffer for a write, read-return buffer for a read), link epoch
   * - ``req_credit``
     - out
     - 1
     - one queue entry has been freed, one pulse per entry
   * - ``cpl_valid``, ``cpl_ready``
     - out, in
     - 1 each
     - completion handshake, a transfer in each cycle with both high
   * - ``cpl_tag``, ``cpl_opcode``, ``cpl_status``, ``cpl_slot``, ``cpl_epoch``
     - out
     - 8, 1, 2, 5, 1
     - the request's tag, opcode, slot and epoch, and its status
   * - ``wbuf_free_valid``, ``wbuf_free_slot``
     - out
     - 1, 5
     - a write's line has been read from the write buffer
   * - ``wbuf_rd_en``, ``wbuf_rd_addr``
     - out
     - 1, 6
     - write-buffer read, address ``{slot, word}``
   * - ``wbuf_rd_data``
     - in
     - 256
     - the word, three cycles after ``wbuf_rd_en``
   * - ``rbuf_wr_en``, ``rbuf_wr_addr``, ``rbuf_wr_data``
     - out
     - 1, 6, 256
     - read-return buffer write, address ``{slot, word}``
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 4, 16
     - configuration register write
   * - ``dfi_cmd_*``, ``dfi_dat_*``
     -
     -
     - as the top's ``dfi{k}_*`` ports

Rules at the vault's ports:

- After ``rst_cmd_n`` and initialisation the vault pulses ``req_credit`` once for each of its ``QUEUE_DEPTH``
  entries. The top starts with no credit, so it sends a request only against a credit it holds.
- A request on ``req_valid`` in cycle *x* is in the queue from *x* + 2, and its first command reaches the DFI in
  *x* + 5 at the earliest.
- ``cpl_ready`` is registered on both sides. The vault shows a completion for one cycle, holds ``cpl_valid`` low for
  the next cycle and then shows the same completion or another. A transfer is a cycle in which ``cpl_valid`` and
  ``cpl_ready`` are both high, so a vault passes at most one completion every two cycles.
- A queue entry is freed, and its credit returned, only after its completion has been taken.
- The top sends a write request only after both words of its line are in the write buffer.
- For a WR in cycle *c* the vault reads the line's first word in cycle *c* + WL - 6 and its second in *c* + WL - 2,
  and ``wbuf_free_valid`` pulses in *c* + WL + 2. The first read can come no earlier than *c* + 2, so
  ``write_latency`` must be at least 8.
- ``wbuf_rd_en`` in cycle *t* returns the word on ``wbuf_rd_data`` in cycle *t* + 3. The top gives the vault's
  read the buffer's port in that cycle, whatever else is waiting.
- ``rbuf_wr_en`` in cycle *t* writes the word at the next edge, ahead of any other use of that port. The vault
  raises ``cpl_valid`` for a read only after the cycle in which it wrote the line's second word.
- In both buffers word 0 of a line (address ``{slot, 0}``) holds line bits [255:0], which are beats 0 to 3, and
  word 1 holds beats 4 to 7.
- ``cfg_valid`` writes one register in the cycle after it is seen.
