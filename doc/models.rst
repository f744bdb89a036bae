Models
======

The ordering and reset rules of the scheduler are model-checked with two Murphi models run by rumur. The
message model (``model/murphi/vsc_link.m``) follows requests, credits, completions and responses between the link partner, the top and one vault, across link resets. The pipeline model
(``model/murphi/vsc_vault.m``) steps one vault through CK_CMD cycles: its queue with the same-line
dependency, the picker, one bank with its timing counters, refresh, the scrubber and the data-path reset. Both run
at the smallest size at which requests collide. A Python reference model (``model/vsc_model.py``) then runs the
whole block at full size and reset timing. It gives the expected responses of a request list, the read latency and
the streaming throughput.

Running them
------------

``make model`` builds and runs every Murphi configuration with four threads, compiles the verifiers with
``gcc -O2 -mcx16``, stops any run after five minutes, and fails on an error trace, a deadlock, a time-out or a log
without the verifier's ``No error found``. It then runs the reference model's self-test. ``make model-mutants``
runs each model once for every rule that it found or rests on, with that rule taken out, and fails unless every
such run stops with the expected message. Neither target is part of CI.

.. list-table:: Runs on this machine (four threads)
   :header-rows: 1

   * - run
     - size
     - states
     - time
   * - ``vsc_link``
     - 2 tags, 2 queue entries, 2 lines per buffer, FIFO of 1, 2 link resets
     - 9,376,512
     - 95 s
   * - ``vsc_vault``
     - 2 entries, 2 lines in two rows of one bank, scrub, refresh, array errors, data-path reset
     - 3,576,581
     - 54 s
   * - ``vsc_vault_three``
     - as ``vsc_vault`` with 3 entries and no scrubber or array errors
     - 2,313,340
     - 40 s
   * - ``model-mutants``
     - 13 runs, each stopped at its first error
     -
     - 113 s
   * - ``vsc_model.py selftest``
     - 18 checks
     -
     - 2 s

All of ``make model`` takes 3 min 20 s with compilation. The vault model with three entries and the scrubber took
359 s (17,939,070 states), so it is run in the two cut-down forms above.

Message model
-------------

The link partner sends reads, writes and configuration writes under two tags and may reuse a tag as soon as its
response has arrived. The router admits a read against a credit and a read-return line, a write against a credit
and a write-buffer line, and answers a configuration write itself through the arbiter. The vault serves its entries
in any order, returns the write-buffer line when it has fetched the data, and frees an entry and pulses its credit
only when the arbiter has taken the completion. The arbiter holds completions in a FIFO and sends one response flit
at a time.

Up to two link resets may come at any point, including back to back. A reset clears the receive register and the
response flit, and the link partner then counts every outstanding request as dropped and may reuse its tags. When
the reset ends, the link waits until no request of the new epoch value is outstanding, toggles the epoch and raises
``lnk_req_ready`` again.

Every state transition that a component does not expect stops the run: a request without a free entry, a credit
beyond the queue depth, a buffer line freed twice, a completion without FIFO room, and a response to a tag with
nothing outstanding. Two checker fields travel with each request, the number of link resets before it was sent and a
bit that the partner flips at each use of the tag, so that a stale response under a reused tag is caught. Invariants
hold the credits and buffer lines to the requests that own them, and no request from before a link reset may carry
the live epoch while the link is up. Liveness requires that from every state the link can come up with nothing
outstanding, and a state with no rule enabled is a deadlock.

The model leaves out a second vault (the arbiter's choice between vaults and the head-of-line blocking at the
router), a FIFO deeper than one, the reserved opcode (it takes the configuration write's path), data-path resets and
the buffer data itself.

Pipeline model
--------------

Each rule is one CK_CMD cycle. The environment may, in any cycle, insert a read or write to either line, take the
oldest finished completion, and raise one rare event: a data-path reset edge, a single-bit error in either line, a
scrub timer tick (starting a scrub read of either line, or making a waiting scrub overdue), a refresh coming due, or
a due refresh becoming urgent. The model state holds only registered values, and every decision in a cycle is made
from the state at its start, so the picker sees registered ready bits as it does in hardware.

Timings are scaled down (tRCD 2, tRP 2, tRAS 2, tWTP 3, tRFC 3, tRTW 3, tWTR 3, three cycles from a column command to
its last beat) and column commands go only in even cycles. With these values a row-hit read can be ready while an
older write to the same line is still held by tRTW, which is the case the dependency exists for.

Data are tracked as labels. Every queued write takes a fresh label, a read records the label of the line after every
older queued write, and DRAM takes a label at each WR. Labels are renumbered each cycle so that equivalent states are
stored once. The checks are:

- order: no column command while an older conflicting entry to its line has not sent its own, and no scrub read
  ahead of a write queued before it;
- data: a read that was not aborted returns the label it recorded;
- ownership: a scrub rewrite writes only over the label that it read, never over an uncorrectable line, and no
  demand access reaches a line whose rewrite was cut; no command reaches the bank during tRFC;
- refresh: an urgent refresh sends its REF within five cycles;
- progress: once the environment goes quiet (no more requests or events, and every completion taken), the vault
  issues a column command, a REF or a completion after at most nine idle cycles, until it has drained.

Both limits are tight: with one cycle less each check fails on legal traffic.

A data-path reset cuts every window that is open when the vault sees it. The interface specification (section
Resets) cuts a write only until WL + 3 cycles after its WR, so the model covers more cut writes than the design
makes, and every finding below also holds under the narrower rule. The model leaves out the other banks
(tRRD, tFAW and bank-parallel refresh), tRC and tRTP, the beats inside a data window, the
write-buffer fetch, the configuration registers, and starvation of an old row miss by a steady stream of row hits,
which quiet runs cannot show.

Findings
--------

Each finding below is stated as a rule for the specification, with the trace that showed it. The mutant of the same
name in ``model/murphi/mutants.py`` takes the rule out again.

- **The arbiter drops old completions from its FIFO** (``flit_epoch_check``). A configuration write completes and its
  completion waits in the arbiter's FIFO. The link is reset, the reset ends, and the epoch toggles at once because
  nothing of the new value is outstanding. The FIFO then sends the old completion, and the link partner, which had
  counted the request as dropped, takes it as a response. The epoch must be compared again when a completion leaves
  the FIFO, not only when it enters.

- **The arbiter drains while the link is down** (``fifo_drains_while_down``). A completion of epoch 0 sits in the full
  FIFO. A link reset ends, the epoch toggles to 1, and a second link reset follows before the FIFO has sent anything.
  The toggle back to 0 waits for that completion, which the FIFO holds because the link is down, so ``cpl_ready``
  stays low and ``lnk_req_ready`` never rises. While the link is in reset or waiting for its toggle, the arbiter
  must keep taking completions and drop every one of them, the FIFO's included.

- **Demand access waits for the end of a rewrite's window** (``line_closed_during_rewrite``). A scrub read finds a
  corrected beat and the rewrite is sent. A demand write to the line is sent inside the rewrite's data window, and a
  data-path reset then cuts both. The rewrite is repeated as specified and writes the old corrected line over the
  demand write. A demand read or write to a line must wait until the last beat of a scrub rewrite of that line has
  been sent.

- **A column command in the cycle of insertion counts as seen** (``same_cycle_column_seen``). A read sends its RD in
  the cycle in which a write to its line enters the queue. The write records the read as its dependency, but the
  clearing pulse of that RD was matched against the entry's previous contents, so the write waits forever. Once the
  read's entry is freed and reused by a younger read to the line, the two wait for each other. A new entry whose
  youngest older conflict sends its column command in the same cycle must start without a dependency.

- **The bank has one owner for ACT and PRE** (``oldest_entry_owns_bank``). Two reads wait for different rows of one
  bank. The older row is opened, but its RD must wait for an even cycle, and in the odd cycle the younger read, as the
  oldest entry with a ready command, precharges the bank. The two open and close the bank in turn forever. The same
  livelock appeared between an overdue scrub and a demand miss, and between an overdue scrub and a due refresh. ACT
  and PRE to a bank must go only for its owner, the first of: an urgent refresh, an overdue scrub whose dependency is
  met, the oldest waiting entry to the bank, a due refresh, and the scrub. Every other requester only uses the row
  that is open.

The models also confirmed the rules of the interface specification that they rest on. Each has a mutant that fails:
the epoch toggle waits for old requests (``epoch_waits_for_old_requests``), the same-line dependency
(``same_line_dependency``), the scrub read waits for older writes (``scrub_read_waits_for_writes``), a demand write
cancels the rewrite (``demand_write_cancels_rewrite``), an uncorrectable line is never rewritten
(``uncorrectable_never_rewritten``), a cut rewrite is repeated (``cut_rewrite_repeated``) before any demand access
(``demand_waits_for_repeat``), and an urgent refresh holds its bank against row hits (``urgent_refresh_holds_bank``).

Decisions
---------

Where the specification was silent, the models take these choices, and the RTL and testbench should match them or
say otherwise.

- A configuration write and a reserved opcode are answered by the router through the arbiter, with the epoch of
  their own request.
- A link reset makes the link partner count every outstanding request as dropped. No response of an earlier epoch
  may reach it afterwards.
- A demand write cancels a scrub rewrite when its WR is sent between the scrub's RD and the rewrite's WR. Its arrival
  alone does not cancel. The RTL cancels earlier, when the demand write enters the queue, and holds every demand
  access to the line while the rewrite is pending. That earlier point is not modelled.
- A request that enters the queue in the cycle a scrub read is created is younger than the scrub read.
- A demand read waits while a rewrite is pending or in its window. A demand write waits only during the window and
  while a cut rewrite waits to be repeated. Otherwise it goes and cancels the rewrite.
- A scrub read that a data-path reset cuts is dropped, and the line is read again on the scrubber's next pass.
- A due refresh goes once no demand waits for its bank, and takes the bank when it turns urgent.

Cases for the testbench
-----------------------

Each counterexample and each confirmed rule is a directed case. Names are the case names.

- ``link_reset_fifo_completion``: hold ``lnk_rsp_ready`` low until completions wait in the arbiter, reset the link,
  and reuse every tag in the first cycle that ``lnk_req_ready`` is high. Exactly one response comes back per new
  request, and none for the old ones.
- ``link_reset_twice_held_completions``: as above, with a second link reset a few cycles after the first one ends.
  ``lnk_req_ready`` must rise again, and no old response is delivered.
- ``link_reset_twice_old_epoch_outstanding``: send reads to a bank under refresh so they stay in the queue, reset the
  link, send new requests, reset the link again before those complete, then reuse all tags. Only responses to the
  last requests arrive.
- ``scrub_rewrite_data_reset_write``: flip one bit of a line, let the scrubber read and start rewriting it, send a
  demand write to the line as the rewrite starts, and assert ``rst_dat_n`` so that the vault sees it within WL + 3
  cycles of the rewrite's WR. A later read
  returns the demand write's data, or status uncorrectable if the write itself was aborted, and never the old line.
- ``insert_on_column_cycle``: a read and a write to one line, with the write's arrival swept across the cycles around
  the read's RD, and the same with the roles swapped. Every request completes.
- ``two_rows_one_bank``: alternate reads and writes to two rows of one bank, with arrivals swept over both CK_CMD
  phases. Every request completes within a bounded time.
- ``overdue_scrub_demand_miss``: a short ``scrub_interval`` with demand traffic to another row of the scrub line's
  bank. Both the scrub and the demand requests complete.
- ``overdue_scrub_due_refresh``: a short ``scrub_interval`` and no demand traffic, so the overdue scrub and the due
  refresh meet on one bank. Both complete, and the refresh deadline holds.
- ``read_after_write``, ``write_after_read``, ``write_after_write``: pairs to one line with a row-hit read ready while
  the write is held by tRTW or tWTR. Results follow request order.
- ``scrub_read_older_write``: a write queued just before the scrub reaches its line. The scrub read sees the new data.
- ``demand_write_cancels_rewrite``: a demand write between a correcting scrub read and its rewrite. The demand data
  remains.
- ``uncorrectable_not_rewritten``: a line with two flipped bits in one beat, scrubbed and then read. It stays
  uncorrectable.
- ``cut_rewrite_repeated``: ``rst_dat_n`` during a rewrite, with demand requests to the line waiting. The first
  demand read after the reset returns the corrected line.
- ``urgent_refresh_hit_stream``: a steady stream of row hits to one bank. Its refresh still comes within the
  specification's window (24 intervals in release 1.1, 20 from release 1.2).

Reference model
---------------

The reference model runs four vaults of ``QUEUE_DEPTH`` entries, 16 banks each with every DFI rule at the reset
values, per-bank refresh staggered one interval apart, the scrubber, the 1:2 data interface, the link at one flit
per CK_LNK cycle in each direction, credits, buffer lines and completion flow control. The picker follows the rules
above: row hits oldest first, then ACT and PRE for each bank's owner. A due refresh is forced after
``REFRESH_POSTPONE`` refresh intervals, four in release 1.1 and two from release 1.2 on. It is written
in Python with the standard library only.

Stages not fixed by the interface specification are set as follows, in CK_CMD cycles:

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - DFI input register and decode
     - 4
   * - 2:1 crossing and vault output register
     - 2
   * - top input register and second buffer write
     - 2
   * - completion to arbiter and grant
     - 2
   * - two buffer reads and flit register
     - 4
   * - flit register to ``lnk_rsp_valid`` (loads on a CK_LNK edge)
     - 4
   * - router to vault queue
     - 2
   * - credit return
     - 2
   * - PHY, ``rddata_en`` to ``rddata_valid``
     - 2 CK_DAT cycles
   * - arbiter FIFO
     - 4 completions

The first six are the read latency budget of the plan (Aubagne-VSC architecture, section Data flow), and the wait
for the CK_LNK edge follows from the phase. The PHY delay is the model's assumption for the testbench PHY and can be
changed on the command line.

.. list-table:: Predictions
   :header-rows: 1

   * - figure
     - command
     - result
   * - stream, slowest vault, depth 16
     - ``python3 model/vsc_model.py stream``
     - 16.00 cycles per line, at most 5 entries in use
   * - stream, depth 32
     - same
     - 16.00 cycles per line, at most 5 entries in use
   * - stream, depth 48
     - same
     - 16.00 cycles per line, at most 5 entries in use
   * - stream, depth 16, slowest PHY
     - ``python3 model/vsc_model.py stream --depth 16 --phy-delay 8 --cycles 30000``
     - 16.01 cycles per line, at most 6 entries in use
   * - stream, depth 4 and depth 2
     - ``python3 model/vsc_model.py stream --depth 4 --depth 2 --cycles 20000``
     - 16.03 and 23.29 cycles per line
   * - read latency, last beats to ``lnk_rsp_valid``
     - ``python3 model/vsc_model.py latency``
     - 18 cycles when the beats are sampled at CK_LNK phase 2, 20 at phase 0

The stream run lasts 60,000 cycles and measures the last 55,488. Each vault sees 288 refreshes and 58 scrub reads in
the run. Refresh and scrub cost nothing measurable, because the link is the limit at 16 cycles per line, a refresh
waits for an idle bank, and the queues never hold more than five or six entries. The depth therefore does not matter
for this workload, and four entries are already enough. The depth dependence of the
specification's target (18 cycles, 20 at depth 16) is not explained by the model. Its margin is left for the RTL's
own choices, such as its limit on row-hit streaks and its turnaround wait, which the model does not have.

The model leaves out resets after initialisation, the beats inside a data window, the SRAM port conflicts between
the vault and the router or arbiter, and starvation limits in the picker.

Expected responses
------------------

``python3 model/vsc_model.py expect FILE`` prints one line per response, in request order, for a request list. A
request list has one request a line, and ``#`` starts a comment:

.. code-block:: text

   write 0x140 tag=1 data=1111...11      # up to 128 hex digits, byte 0 in the lowest bits
   read 0x140 tag=2
   flip 0x140 beat=3 bit=9               # bits 0 to 63 are data, 64 to 71 check bits
   config reg=15 vault=1 all=0 value=0 tag=3
   reserved tag=4

and the output lines read ``tag=2 opcode=0 status=clean data=<128 hex digits>``. Requests are taken in list order,
which the scheduler keeps for every pair on one line, and lines start as zeros. A ``flip`` must be applied to the
testbench's DRAM after every earlier request to its line has completed and before any later one is sent. Cases with
flips must stop the scrubber first (register 15 at zero) or keep it away from the line, because a scrub in between
turns a corrected read into a clean one.

The self-test (``python3 model/vsc_model.py selftest``) checks the code's columns and its single and double errors,
the expectation function on read-after-write, write-after-write and flipped bits, the cycle model's data against the
expectation function on 600 random requests, every DFI rule and the refresh window on the command traces of random
and streaming traffic, the latency limit, the link-bound stream rate, and the reset values against ``rtl/vsc_pkg.sv``.
It also checks that the scrubber rewrites a line with a corrected beat and leaves an uncorrectable one.
``selftest --wrong-expectation`` changes one expected value, and the run then reports ``17 passed, 1 failed`` and exits
with status 1.
