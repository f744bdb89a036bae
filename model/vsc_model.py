#!/usr/bin/env python3
import argparse
import collections
import heapq
import random
import re
import sys
from pathlib import Path

# SIZES
VAULTS = 4
BANKS = 16
COLUMNS = 32
ROWS = 1 << 17
SLOTS = 32
LINE_BYTES = 64
BEATS = 8
INIT_WAIT = 512
DEPTHS = (16, 32, 48)

# OPCODES AND STATUS
OP_READ, OP_WRITE, OP_CONFIG, OP_RESERVED = 0, 1, 2, 3
CLEAN, CORRECTED, UNCORRECTABLE, ABORTED = 0, 1, 2, 3
OPCODE_NAMES = {"read": OP_READ, "write": OP_WRITE, "config": OP_CONFIG, "reserved": OP_RESERVED}
STATUS_NAMES = ("clean", "corrected", "uncorrectable", "aborted")

# CONFIGURATION REGISTERS, IN INDEX ORDER
REGISTERS = (
    ("t_rcd", 12), ("t_rp", 12), ("t_ras", 28), ("t_rc", 40), ("t_rtp", 8), ("t_wtp", 34),
    ("t_rfc", 52), ("t_rrd", 4), ("t_faw", 20), ("t_ccd", 8), ("t_wtr", 26), ("t_rtw", 14),
    ("read_latency", 16), ("write_latency", 12), ("refresh_interval", 207), ("scrub_interval", 1024),
)
REGISTER_BITS = (8,) * 14 + (12, 16)
RESET_TIMING = dict(REGISTERS)

# PIPELINE STAGES IN CK_CMD CYCLES
DECODE = 4                  # DFI input register and decode
RETURN_CROSSING = 2         # 2:1 crossing and vault output register
BUFFER_WRITE = 2            # top input register and second buffer write
GRANT = 2                   # completion to arbiter and grant
FLIT_BUILD = 4              # two buffer reads and flit register
LINK_CYCLE = 4              # CK_LNK period
REQUEST_PORT = 2            # router to vault queue, both port registers
CREDIT_RETURN = 2           # req_credit pulse to the top's counter
WRITE_FETCH = 3             # wbuf_rd_en to wbuf_rd_data
ARBITER_FIFO = 4
REFRESH_POSTPONE = 2        # refresh intervals a due refresh may wait before it is forced
REFRESH_WINDOW = 16 + 2 * REFRESH_POSTPONE  # the specification's deadline, in refresh intervals
PHY_DELAY = 2               # CK_DAT cycles from rddata_en to rddata_valid in the testbench PHY

NEVER = -(10 ** 9)


# SEC-DED CODE

def _columns():
    values = [v for v in range(256) if bin(v).count("1") in (3, 5)]
    return values[:64]


H_COLUMNS = _columns()


def check_bits(data):
    check = 0
    for bit in range(64):
        if (data >> bit) & 1:
            check ^= H_COLUMNS[bit]
    return check


def decode_beat(data, check):
    syndrome = check ^ check_bits(data)
    if syndrome == 0:
        return data, CLEAN
    if syndrome in H_COLUMNS:
        return data ^ (1 << H_COLUMNS.index(syndrome)), CORRECTED
    if bin(syndrome).count("1") == 1:
        return data, CORRECTED
    return data, UNCORRECTABLE


def encode_line(line_data):
    beats = []
    for index in range(BEATS):
        data = (line_data >> (64 * index)) & ((1 << 64) - 1)
        beats.append((data, check_bits(data)))
    return beats


def decode_line(beats):
    data = 0
    status = CLEAN
    for index, (word, check) in enumerate(beats):
        fixed, beat_status = decode_beat(word, check)
        data |= fixed << (64 * index)
        status = max(status, beat_status)
    return data, status


# ADDRESSES

def split_address(address):
    return {
        "vault": (address >> 6) & 3,
        "bank": (address >> 8) & 15,
        "column": (address >> 12) & 31,
        "row": (address >> 17) & (ROWS - 1),
    }


def line_key(address):
    return address >> 6


def scrub_address(vault, index):
    bank = index % BANKS
    column = (index // BANKS) % COLUMNS
    row = (index // (BANKS * COLUMNS)) % ROWS
    return (row << 17) | (column << 12) | (bank << 8) | (vault << 6)


# REQUEST LISTS

Request = collections.namedtuple("Request", "opcode tag address data register vault broadcast value")


def parse_requests(text):
    requests = []
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        kind = words[0]
        fields = {}
        for word in words[1:]:
            if "=" not in word:
                fields.setdefault("address", word)
                continue
            name, value = word.split("=", 1)
            fields[name] = value
        try:
            if kind == "flip":
                bits = tuple(int(b) for b in fields["bit"].split(","))
                requests.append(("flip", int(fields["address"], 0), int(fields["beat"]), bits))
                continue
            opcode = OPCODE_NAMES[kind]
            tag = int(fields["tag"], 0)
            address = int(fields.get("address", "0"), 0)
            data = int(fields.get("data", "0"), 16)
            requests.append(Request(
                opcode, tag, address, data,
                int(fields.get("reg", "0"), 0), int(fields.get("vault", "0"), 0),
                int(fields.get("all", "0"), 0), int(fields.get("value", "0"), 0)))
        except (KeyError, ValueError) as problem:
            raise SystemExit(f"request list line {number}: cannot parse '{raw.strip()}' ({problem})")
    return requests


# FUNCTIONAL EXPECTATION

class Memory:
    def __init__(self):
        self.lines = {}

    def beats(self, address):
        return self.lines.get(line_key(address)) or encode_line(0)

    def write(self, address, data):
        self.lines[line_key(address)] = encode_line(data)

    def flip(self, address, beat, bits):
        beats = list(self.beats(address))
        word, check = beats[beat]
        for bit in bits:
            if bit < 64:
                word ^= 1 << bit
            else:
                check ^= 1 << (bit - 64)
        beats[beat] = (word, check)
        self.lines[line_key(address)] = beats


def expect(requests):
    """Responses in request order: (tag, opcode, status, data).

    Requests are taken in list order, which the scheduler keeps for every pair
    that meets on a line. The scrubber is assumed stopped or away from the
    lines that carry flipped bits, because a scrub in between turns a
    corrected read into a clean one.
    """
    memory = Memory()
    registers = [dict(RESET_TIMING) for _ in range(VAULTS)]
    responses = []
    for request in requests:
        if request[0] == "flip":
            memory.flip(*request[1:])
            continue
        if request.opcode == OP_READ:
            data, status = decode_line(memory.beats(request.address))
            responses.append((request.tag, OP_READ, status, data))
        elif request.opcode == OP_WRITE:
            memory.write(request.address, request.data)
            responses.append((request.tag, OP_WRITE, CLEAN, 0))
        elif request.opcode == OP_CONFIG:
            name, _ = REGISTERS[request.register & 15]
            value = request.value & ((1 << REGISTER_BITS[request.register & 15]) - 1)
            targets = range(VAULTS) if request.broadcast else [request.vault & 3]
            for vault in targets:
                registers[vault][name] = value
            responses.append((request.tag, OP_CONFIG, CLEAN, 0))
        else:
            responses.append((request.tag, OP_RESERVED, ABORTED, 0))
    return responses


def format_response(response):
    tag, opcode, status, data = response
    return f"tag={tag} opcode={opcode} status={STATUS_NAMES[status]} data={data:0128x}"


# CYCLE MODEL OF ONE VAULT

class Entry:
    __slots__ = ("opcode", "tag", "address", "bank", "row", "line", "data", "arrival", "dep",
                 "issued", "ready", "status", "result", "scrub", "cancelled")

    def __init__(self, opcode, tag, address, data, arrival):
        fields = split_address(address)
        self.opcode = opcode
        self.tag = tag
        self.address = address
        self.bank = fields["bank"]
        self.row = fields["row"]
        self.line = line_key(address)
        self.data = data
        self.arrival = arrival
        self.dep = None
        self.issued = None
        self.ready = None
        self.status = CLEAN
        self.result = 0
        self.scrub = False
        self.cancelled = False


class Bank:
    __slots__ = ("row", "act", "pre", "rd", "wr", "ref")

    def __init__(self):
        self.row = None
        self.act = self.pre = self.rd = self.wr = self.ref = NEVER


class Vault:
    def __init__(self, index, depth, timing, memory, refresh=True, scrub=True, phy_delay=PHY_DELAY):
        self.index = index
        self.depth = depth
        self.timing = timing
        self.memory = memory
        self.refresh_on = refresh
        self.scrub_on = scrub
        self.phy_delay = phy_delay
        self.queue = []
        self.banks = [Bank() for _ in range(BANKS)]
        self.acts = collections.deque(maxlen=4)
        self.last_act_or_ref = [NEVER] * BANKS
        self.last_column = NEVER
        self.last_rd = NEVER
        self.last_wr = NEVER
        self.prea = NEVER
        self.serving = None
        self.commands = []
        self.refresh_due = [None] * BANKS
        self.refresh_next = [None] * BANKS
        self.refresh_done = [[] for _ in range(BANKS)]
        self.scrub_index = 0
        self.scrub_entry = None
        self.scrub_overdue = False
        self.scrub_next = None
        self.scrub_reads = 0
        self.peak = 0
        self.write_lines = []

    # INITIALISATION

    def start(self, cycle):
        self.prea = cycle
        self.commands.append((cycle, "PREA", 0, 0))
        self.serving = cycle + self.timing["t_rp"]
        interval = self.timing["refresh_interval"]
        for bank in range(BANKS):
            self.refresh_next[bank] = self.serving + bank * interval
        self.scrub_next = self.serving + self.timing["scrub_interval"]

    # TIMING RULES

    def can_act(self, bank_index, cycle):
        timing = self.timing
        bank = self.banks[bank_index]
        if bank.row is not None:
            return False
        others = max(self.last_act_or_ref[b] for b in range(BANKS) if b != bank_index)
        faw = self.acts[0] + timing["t_faw"] if len(self.acts) == 4 else NEVER
        return cycle >= max(bank.pre + timing["t_rp"], self.prea + timing["t_rp"], bank.act + timing["t_rc"],
                            bank.ref + timing["t_rfc"], others + timing["t_rrd"], faw)

    def can_ref(self, bank_index, cycle):
        timing = self.timing
        bank = self.banks[bank_index]
        if bank.row is not None:
            return False
        others = max(self.last_act_or_ref[b] for b in range(BANKS) if b != bank_index)
        return cycle >= max(bank.pre + timing["t_rp"], self.prea + timing["t_rp"], bank.ref + timing["t_rfc"],
                            others + timing["t_rrd"])

    def can_pre(self, bank_index, cycle):
        timing = self.timing
        bank = self.banks[bank_index]
        if bank.row is None:
            return False
        return cycle >= max(bank.act + timing["t_ras"], bank.rd + timing["t_rtp"], bank.wr + timing["t_wtp"])

    def can_column(self, entry, cycle):
        timing = self.timing
        bank = self.banks[entry.bank]
        if cycle % 2 or bank.row != entry.row:
            return False
        spacing = max(timing["t_ccd"], 8)
        earliest = max(bank.act + timing["t_rcd"], self.last_column + spacing)
        if entry.opcode == OP_READ:
            earliest = max(earliest, self.last_wr + timing["t_wtr"])
        else:
            earliest = max(earliest, self.last_rd + timing["t_rtw"])
        return cycle >= earliest

    # ELIGIBILITY

    def urgent(self, bank, cycle):
        due = self.refresh_due[bank]
        limit = REFRESH_POSTPONE * self.timing["refresh_interval"]
        return due is not None and cycle >= due + limit

    def blocked_by_scrub(self, entry):
        scrub = self.scrub_entry
        if scrub is None or scrub.line != entry.line or scrub.opcode != OP_WRITE:
            return False
        if scrub.issued is not None:
            return True
        return entry.opcode == OP_READ

    def dependency_met(self, entry, cycle):
        return entry.dep is None or (entry.dep.issued is not None and entry.dep.issued < cycle)

    def pick(self, cycle):
        waiting = [e for e in self.queue if e.issued is None]
        oldest_of_bank = {}
        for entry in waiting:
            oldest_of_bank.setdefault(entry.bank, entry)
        urgent_banks = {b for b in range(BANKS) if self.urgent(b, cycle)}
        scrub = self.scrub_entry
        scrub_ready = (scrub is not None and scrub.issued is None and self.dependency_met(scrub, cycle))
        scrub_owns = scrub_ready and self.scrub_overdue and scrub.bank not in urgent_banks

        # urgent refresh takes its bank
        for bank in sorted(urgent_banks, key=lambda b: self.refresh_due[b]):
            if self.banks[bank].row is not None:
                if self.can_pre(bank, cycle):
                    return ("PRE", bank, "refresh", None)
            elif self.can_ref(bank, cycle):
                return ("REF", bank, "refresh", None)

        # overdue scrub column, then row hits oldest first, then an ordinary scrub column
        if scrub_owns and self.can_column(scrub, cycle):
            return ("COLUMN", scrub.bank, "scrub", scrub)
        for entry in waiting:
            if entry.bank in urgent_banks or not self.dependency_met(entry, cycle):
                continue
            if self.blocked_by_scrub(entry):
                continue
            if self.can_column(entry, cycle):
                return ("COLUMN", entry.bank, "entry", entry)
        if scrub_ready and scrub.bank not in urgent_banks and self.can_column(scrub, cycle):
            return ("COLUMN", scrub.bank, "scrub", scrub)

        # each bank is opened and closed for its owner only
        if scrub_owns:
            command = self.row_command(scrub, cycle)
            if command:
                return (command, scrub.bank, "scrub", scrub)
        for entry in waiting:
            if oldest_of_bank[entry.bank] is not entry or entry.bank in urgent_banks:
                continue
            if scrub_owns and scrub.bank == entry.bank:
                continue
            if not self.dependency_met(entry, cycle):
                continue
            command = self.row_command(entry, cycle)
            if command:
                return (command, entry.bank, "entry", entry)
        if self.refresh_on:
            for bank in sorted((b for b in range(BANKS) if self.refresh_due[b] is not None),
                               key=lambda b: self.refresh_due[b]):
                if bank in oldest_of_bank or (scrub_owns and scrub.bank == bank):
                    continue
                if self.banks[bank].row is not None:
                    if self.can_pre(bank, cycle):
                        return ("PRE", bank, "refresh", None)
                elif self.can_ref(bank, cycle):
                    return ("REF", bank, "refresh", None)
        if scrub_ready and not scrub_owns and scrub.bank not in oldest_of_bank \
                and scrub.bank not in urgent_banks and self.refresh_due[scrub.bank] is None:
            command = self.row_command(scrub, cycle)
            if command:
                return (command, scrub.bank, "scrub", scrub)
        return None

    def row_command(self, entry, cycle):
        bank = self.banks[entry.bank]
        if bank.row is None:
            return "ACT" if self.can_act(entry.bank, cycle) else None
        if bank.row != entry.row:
            return "PRE" if self.can_pre(entry.bank, cycle) else None
        return None

    # ONE CYCLE

    def step(self, cycle):
        if self.serving is None or cycle < self.serving:
            return None
        choice = self.pick(cycle)
        if choice:
            self.issue(choice, cycle)
        self.timers(cycle)
        return choice

    def issue(self, choice, cycle):
        command, bank_index, source, entry = choice
        timing = self.timing
        bank = self.banks[bank_index]
        if command == "ACT":
            bank.row = entry.row
            bank.act = cycle
            self.acts.append(cycle)
            self.last_act_or_ref[bank_index] = cycle
            self.commands.append((cycle, "ACT", bank_index, entry.row))
        elif command == "PRE":
            bank.row = None
            bank.pre = cycle
            self.commands.append((cycle, "PRE", bank_index, 0))
        elif command == "REF":
            bank.ref = cycle
            self.last_act_or_ref[bank_index] = cycle
            self.refresh_done[bank_index].append(cycle)
            self.refresh_due[bank_index] = None
            self.commands.append((cycle, "REF", bank_index, 0))
        else:
            entry.issued = cycle
            self.last_column = cycle
            line = entry.address
            if entry.opcode == OP_READ:
                bank.rd = cycle
                self.last_rd = cycle
                entry.result, entry.status = decode_line(self.memory.beats(line))
                sample = cycle + timing["read_latency"] + 8 + 2 * self.phy_delay
                entry.ready = sample + DECODE + RETURN_CROSSING + BUFFER_WRITE
                self.commands.append((cycle, "RD", bank_index, entry))
            else:
                bank.wr = cycle
                self.last_wr = cycle
                self.memory.write(line, entry.data)
                entry.ready = cycle + timing["write_latency"] + 8 + 1
                if not entry.scrub:
                    self.write_lines.append(cycle + WRITE_FETCH)
                self.commands.append((cycle, "WR", bank_index, entry))
                if not entry.scrub:
                    self.cancel_rewrite(entry)
            if entry.scrub:
                self.scrub_overdue = False
                self.scrub_reads += entry.opcode == OP_READ

    # SCRUBBER

    def cancel_rewrite(self, write):
        scrub = self.scrub_entry
        if scrub is None or scrub.line != write.line:
            return
        if scrub.opcode == OP_WRITE:
            self.scrub_entry = None
        elif scrub.issued is not None:
            scrub.cancelled = True

    def scrub_finish(self, cycle):
        entry = self.scrub_entry
        if entry is None or entry.issued is None or cycle < entry.ready:
            return
        self.scrub_entry = None
        if entry.opcode == OP_READ and not entry.cancelled and entry.status == CORRECTED:
            rewrite = Entry(OP_WRITE, None, entry.address, entry.result, cycle)
            rewrite.scrub = True
            self.scrub_entry = rewrite

    def timers(self, cycle):
        timing = self.timing
        if self.refresh_on:
            period = BANKS * timing["refresh_interval"]
            for bank in range(BANKS):
                if cycle == self.refresh_next[bank]:
                    if self.refresh_due[bank] is None:
                        self.refresh_due[bank] = cycle
                    self.refresh_next[bank] = cycle + period
        if self.scrub_entry is not None:
            self.scrub_finish(cycle)
        if self.scrub_on and timing["scrub_interval"] and cycle >= self.scrub_next:
            self.scrub_next = cycle + timing["scrub_interval"]
            if self.scrub_entry is None:
                address = scrub_address(self.index, self.scrub_index)
                self.scrub_index += 1
                entry = Entry(OP_READ, None, address, 0, cycle)
                entry.scrub = True
                older = [e for e in self.queue if e.line == entry.line and e.opcode == OP_WRITE]
                entry.dep = older[-1] if older else None
                self.scrub_entry = entry
            else:
                self.scrub_overdue = True

    # QUEUE PORTS

    def insert(self, entry):
        # Commands of this cycle are already applied here, so a column command
        # issued in the cycle of insertion counts as seen, as the RTL must do.
        for older in reversed(self.queue):
            if older.line == entry.line and not (older.opcode == OP_READ and entry.opcode == OP_READ):
                entry.dep = None if older.issued is not None else older
                break
        assert len(self.queue) < self.depth, "request without a free queue entry"
        self.queue.append(entry)
        self.peak = max(self.peak, len(self.queue))

    def completion(self, cycle):
        for entry in self.queue:
            if entry.ready is not None and entry.ready <= cycle:
                return entry
        return None

    def free(self, entry):
        self.queue.remove(entry)


# CYCLE MODEL OF THE BLOCK

Response = collections.namedtuple("Response", "tag opcode status data vault cycle")


class Block:
    def __init__(self, depth=32, timing=None, refresh=True, scrub=True, phy_delay=PHY_DELAY):
        self.memory = Memory()
        self.vaults = [Vault(v, depth, dict(timing or RESET_TIMING), self.memory, refresh, scrub, phy_delay)
                       for v in range(VAULTS)]
        self.credits = [0] * VAULTS
        self.credit_pipe = collections.deque()
        self.read_free = [SLOTS] * VAULTS
        self.write_free = [SLOTS] * VAULTS
        self.slot_heap = []
        self.link_register = None
        self.router_input = None
        self.to_vault = collections.deque()
        self.fifo = collections.deque()
        self.flit = None
        self.launch = None
        self.link_output = None
        self.responses = []
        self.cycle = 0
        self.ready_cycle = None
        self.arbiter_turn = 0
        self.local = collections.deque()

    def configure(self, name, value, vaults=range(VAULTS)):
        for vault in vaults:
            self.vaults[vault].timing[name] = value

    def link_ready(self):
        return self.ready_cycle is not None and self.cycle >= self.ready_cycle

    def run(self, source, cycles):
        for _ in range(cycles):
            self.step(source)

    def step(self, source):
        cycle = self.cycle

        # INITIALISATION
        if cycle == INIT_WAIT:
            for vault in self.vaults:
                vault.start(cycle)
            self.ready_cycle = cycle + max(vault.timing["t_rp"] for vault in self.vaults)
            pulses = [(self.ready_cycle + pulse + CREDIT_RETURN, vault)
                      for vault in range(VAULTS) for pulse in range(self.vaults[vault].depth)]
            self.credit_pipe = collections.deque(sorted(pulses))

        # VAULT COMMANDS
        for vault in self.vaults:
            vault.step(cycle)
            for free in vault.write_lines:
                heapq.heappush(self.slot_heap, (free, vault.index, OP_WRITE))
            vault.write_lines.clear()

        # REQUESTS REACH THE QUEUES
        while self.to_vault and self.to_vault[0][0] <= cycle:
            _, vault, entry = self.to_vault.popleft()
            self.vaults[vault].insert(entry)

        # CREDITS AND BUFFER LINES COME BACK
        while self.credit_pipe and self.credit_pipe[0][0] <= cycle:
            _, vault = self.credit_pipe.popleft()
            self.credits[vault] += 1
        while self.slot_heap and self.slot_heap[0][0] <= cycle:
            _, vault, opcode = heapq.heappop(self.slot_heap)
            if opcode == OP_READ:
                self.read_free[vault] += 1
            else:
                self.write_free[vault] += 1

        # CK_LNK EDGE, AHEAD OF THE ARBITER SO A FLIT CAN FOLLOW EVERY EDGE
        if cycle % LINK_CYCLE == 0:
            self.link_edge(source, cycle)

        # ARBITER TAKES ONE COMPLETION A CYCLE
        if len(self.fifo) < ARBITER_FIFO:
            if self.local:
                self.fifo.append((None, self.local.popleft(), cycle))
            else:
                for offset in range(VAULTS):
                    vault = self.vaults[(self.arbiter_turn + offset) % VAULTS]
                    entry = vault.completion(cycle)
                    if entry is None:
                        continue
                    vault.free(entry)
                    self.credit_pipe.append((cycle + CREDIT_RETURN, vault.index))
                    self.fifo.append((vault.index, entry, cycle))
                    self.arbiter_turn = (vault.index + 1) % VAULTS
                    break
        if self.flit is None and self.fifo:
            vault, entry, taken = self.fifo.popleft()
            ready = max(cycle, taken + GRANT) + FLIT_BUILD
            self.flit = (vault, entry, ready)
            if vault is not None and entry.opcode == OP_READ:
                heapq.heappush(self.slot_heap, (ready, vault, OP_READ))

        # ROUTER
        self.route(cycle)
        self.cycle += 1

    def link_edge(self, source, cycle):
        # The flit register loads on a CK_LNK edge and the link output register
        # takes it one CK_LNK cycle later, when lnk_rsp_valid rises.
        if self.link_output is not None and cycle >= self.link_output[2] + LINK_CYCLE:
            vault, entry, valid = self.link_output
            self.responses.append(Response(entry.tag, entry.opcode, entry.status, entry.result, vault, cycle))
            self.link_output = None
        if self.launch is not None and self.link_output is None:
            vault, entry = self.launch
            self.link_output = (vault, entry, cycle)
            self.launch = None
        if self.flit is not None and self.launch is None and self.flit[2] <= cycle:
            vault, entry, _ = self.flit
            self.launch = (vault, entry)
            self.flit = None
        if self.link_register is not None and self.router_input is None:
            self.router_input = (self.link_register, cycle + 1)
            self.link_register = None
        if self.link_register is None and self.link_ready():
            request = source(cycle)
            if request is not None:
                self.link_register = request

    def route(self, cycle):
        if self.router_input is None or cycle < self.router_input[1]:
            return
        request = self.router_input[0]
        if request.opcode in (OP_CONFIG, OP_RESERVED):
            entry = Entry(request.opcode, request.tag, 0, 0, cycle)
            entry.ready = cycle
            entry.status = CLEAN if request.opcode == OP_CONFIG else ABORTED
            if request.opcode == OP_CONFIG:
                name, _ = REGISTERS[request.register & 15]
                value = request.value & ((1 << REGISTER_BITS[request.register & 15]) - 1)
                self.configure(name, value, range(VAULTS) if request.broadcast else [request.vault & 3])
            self.local.append(entry)
            self.router_input = None
            return
        vault = split_address(request.address)["vault"]
        free = self.read_free if request.opcode == OP_READ else self.write_free
        if self.credits[vault] == 0 or free[vault] == 0:
            return
        self.credits[vault] -= 1
        free[vault] -= 1
        entry = Entry(request.opcode, request.tag, request.address, request.data, cycle)
        # a write goes to the vault once both words of its line are in the buffer
        delay = REQUEST_PORT + (2 if request.opcode == OP_WRITE else 0)
        self.to_vault.append((cycle + delay, vault, entry))
        self.router_input = None


# PREDICTIONS

def stream_source(count=None):
    state = {"next": 0}

    def source(cycle):
        index = state["next"]
        if count is not None and index >= count:
            return None
        state["next"] += 1
        return Request(OP_READ, index & 255, index * LINE_BYTES, 0, 0, 0, 0, 0)

    return source


def stream(depth, cycles=60000, warmup=4000, refresh=True, scrub=True, phy_delay=PHY_DELAY):
    block = Block(depth=depth, refresh=refresh, scrub=scrub, phy_delay=phy_delay)
    block.run(stream_source(), cycles)
    start = INIT_WAIT + warmup
    per_vault = [0] * VAULTS
    for response in block.responses:
        if response.cycle >= start:
            per_vault[response.vault] += 1
    window = cycles - start
    slowest = max(window / count for count in per_vault) if all(per_vault) else float("inf")
    return slowest, per_vault, window, block


def read_latency(phy_delay=PHY_DELAY):
    """CK_CMD cycles from the edge that samples a lone read's last beats to lnk_rsp_valid."""
    block = Block(phy_delay=phy_delay, refresh=False, scrub=False)
    sent = {"done": False}

    def source(cycle):
        if sent["done"] or cycle < INIT_WAIT + 40:
            return None
        sent["done"] = True
        return Request(OP_READ, 1, 0, 0, 0, 0, 0, 0)

    while block.link_output is None and block.cycle < INIT_WAIT + 400:
        block.step(source)
    issued = [c for c in block.vaults[0].commands if c[1] == "RD"][0][0]
    sample = issued + block.vaults[0].timing["read_latency"] + 8 + 2 * phy_delay
    return sample % LINK_CYCLE, block.link_output[2] - sample


# DFI RULE CHECKS ON A COMMAND TRACE

def check_trace(vault, timing, end):
    problems = []
    last = {}
    acts = []
    columns = []
    open_row = {}
    ref_at = collections.defaultdict(lambda: NEVER)
    prea = NEVER
    cycles = set()
    for cycle, name, bank, extra in vault.commands:
        if cycle in cycles:
            problems.append(f"{cycle}: two commands in one cycle")
        cycles.add(cycle)
        if cycle < ref_at[bank] + timing["t_rfc"] and name != "PREA":
            problems.append(f"{cycle}: {name} to bank {bank} during its refresh")
        if name == "PREA":
            prea = cycle
            open_row.clear()
        elif name == "ACT":
            if bank in open_row:
                problems.append(f"{cycle}: ACT to open bank {bank}")
            rules = [("PRE", "t_rp"), ("ACT", "t_rc"), ("REF", "t_rfc")]
            for previous, rule in rules:
                if cycle - last.get((previous, bank), NEVER) < timing[rule]:
                    problems.append(f"{cycle}: ACT breaks {rule} on bank {bank}")
            if cycle - prea < timing["t_rp"]:
                problems.append(f"{cycle}: ACT breaks t_rp after PREA")
            for other in range(BANKS):
                if other != bank:
                    near = max(last.get(("ACT", other), NEVER), last.get(("REF", other), NEVER))
                    if cycle - near < timing["t_rrd"]:
                        problems.append(f"{cycle}: ACT breaks t_rrd")
            if len(acts) >= 4 and cycle - acts[-4] < timing["t_faw"]:
                problems.append(f"{cycle}: ACT breaks t_faw")
            acts.append(cycle)
            open_row[bank] = extra
        elif name == "PRE":
            if bank not in open_row:
                problems.append(f"{cycle}: PRE to closed bank {bank}")
            for previous, rule in (("ACT", "t_ras"), ("RD", "t_rtp"), ("WR", "t_wtp")):
                if cycle - last.get((previous, bank), NEVER) < timing[rule]:
                    problems.append(f"{cycle}: PRE breaks {rule} on bank {bank}")
            open_row.pop(bank, None)
        elif name == "REF":
            if bank in open_row:
                problems.append(f"{cycle}: REF to open bank {bank}")
            if cycle - last.get(("PRE", bank), NEVER) < timing["t_rp"] or cycle - prea < timing["t_rp"]:
                problems.append(f"{cycle}: REF breaks t_rp on bank {bank}")
            for other in range(BANKS):
                if other != bank:
                    near = max(last.get(("ACT", other), NEVER), last.get(("REF", other), NEVER))
                    if cycle - near < timing["t_rrd"]:
                        problems.append(f"{cycle}: REF breaks t_rrd")
            ref_at[bank] = cycle
        else:
            if cycle % 2:
                problems.append(f"{cycle}: {name} in an odd cycle")
            if open_row.get(bank) != extra.row:
                problems.append(f"{cycle}: {name} to a row that is not open")
            if cycle - last.get(("ACT", bank), NEVER) < timing["t_rcd"]:
                problems.append(f"{cycle}: {name} breaks t_rcd")
            if columns and cycle - columns[-1] < max(timing["t_ccd"], 8):
                problems.append(f"{cycle}: {name} breaks t_ccd")
            if name == "RD" and cycle - last.get("WR", NEVER) < timing["t_wtr"]:
                problems.append(f"{cycle}: RD breaks t_wtr")
            if name == "WR" and cycle - last.get("RD", NEVER) < timing["t_rtw"]:
                problems.append(f"{cycle}: WR breaks t_rtw")
            columns.append(cycle)
            last[name] = cycle
        last[(name, bank)] = cycle

    # every bank refreshed in each window of REFRESH_WINDOW intervals after initialisation
    window = REFRESH_WINDOW * timing["refresh_interval"]
    for bank in range(BANKS):
        times = [vault.serving] + vault.refresh_done[bank] + [end]
        for earlier, later in zip(times, times[1:]):
            if later - earlier > window:
                problems.append(f"bank {bank} not refreshed between {earlier} and {later}")
    return problems


# SELF-TEST

def mixed_source(requests):
    pending = collections.deque(requests)

    def source(cycle):
        return pending.popleft() if pending else None

    return source


def random_requests(count, seed):
    generator = random.Random(seed)
    lines = [generator.randrange(1 << 20) * LINE_BYTES for _ in range(12)]
    requests = []
    for index in range(count):
        address = generator.choice(lines)
        if generator.random() < 0.45:
            data = generator.getrandbits(512)
            requests.append(Request(OP_WRITE, index & 255, address, data, 0, 0, 0, 0))
        else:
            requests.append(Request(OP_READ, index & 255, address, 0, 0, 0, 0, 0))
    return requests


def selftest(wrong=False):
    results = []

    def check(name, condition):
        print(f"{'ok  ' if condition else 'FAIL'} {name}")
        results.append(bool(condition))

    # code
    expected_columns = [7, 11, 13, 14, 19]
    if wrong:
        expected_columns[0] = 8
    check("first check columns", H_COLUMNS[:5] == expected_columns)
    check("64 distinct columns", len(set(H_COLUMNS)) == 64)
    word = 0x0123456789ABCDEF
    single = all(decode_beat(word ^ (1 << b), check_bits(word))[1] == CORRECTED
                 and decode_beat(word ^ (1 << b), check_bits(word))[0] == word for b in range(64))
    single = single and all(decode_beat(word, check_bits(word) ^ (1 << b)) == (word, CORRECTED) for b in range(8))
    check("every single-bit error corrected", single)
    double = all(decode_beat(word ^ (1 << a) ^ (1 << b), check_bits(word))[1] == UNCORRECTABLE
                 for a in range(64) for b in range(a + 1, 64))
    check("every double data-bit error detected", double)

    # functional expectation
    a = 0x40 * 5
    listing = f"""
        write {a:#x} tag=1 data={'11' * 64}
        read {a:#x} tag=2
        write {a:#x} tag=3 data={'22' * 64}
        read {a:#x} tag=4
        flip {a:#x} beat=3 bit=9
        read {a:#x} tag=5
        flip {a:#x} beat=6 bit=1,2
        read {a:#x} tag=6
        config reg=15 vault=1 value=0 tag=7
        reserved tag=8
    """
    got = {r[0]: r for r in expect(parse_requests(listing))}
    check("read after write", got[2][3] == int("11" * 64, 16) and got[2][2] == CLEAN)
    check("write after write", got[4][3] == int("22" * 64, 16))
    check("single flip corrected", got[5][2] == CORRECTED and got[5][3] == int("22" * 64, 16))
    check("double flip uncorrectable", got[6][2] == UNCORRECTABLE)
    check("configuration and reserved", got[7][2] == CLEAN and got[8][2] == ABORTED)

    # cycle model against the functional one, and its command trace against the DFI rules
    requests = random_requests(600, 7)
    block = Block(depth=16)
    block.configure("scrub_interval", 0)
    block.run(mixed_source(requests), 40000)
    answers = collections.defaultdict(list)
    for response in block.responses:
        answers[response.tag].append(response)
    reference = expect(requests)
    matched = len(block.responses) == len(requests)
    for index, expected in enumerate(reference):
        got_list = answers[expected[0]]
        if not got_list:
            matched = False
            break
        response = got_list.pop(0)
        if (response.opcode, response.status, response.data) != expected[1:]:
            matched = False
            break
    check("cycle model returns the functional data", matched)
    problems = []
    for vault in block.vaults:
        problems += check_trace(vault, vault.timing, block.cycle)
    check("random traffic meets every DFI rule", not problems)
    for problem in problems[:5]:
        print("     ", problem)

    block = Block(depth=32)
    block.run(stream_source(), 20000)
    problems = []
    for vault in block.vaults:
        problems += check_trace(vault, vault.timing, block.cycle)
    check("stream meets every DFI rule and refresh deadline", not problems)
    for problem in problems[:5]:
        print("     ", problem)

    # scrubber on the cycle model
    block = Block(depth=16)
    block.configure("scrub_interval", 64)
    single = scrub_address(0, 0)
    double = scrub_address(0, 1)
    block.memory.write(single, int("5a" * 64, 16))
    block.memory.flip(single, 2, (40,))
    block.memory.flip(double, 5, (3, 4))
    block.run(mixed_source([]), 2000)
    check("scrubber rewrites a corrected line", decode_line(block.memory.beats(single)) == (int("5a" * 64, 16), CLEAN))
    check("scrubber leaves an uncorrectable line", decode_line(block.memory.beats(double))[1] == UNCORRECTABLE)

    # figures
    latency = [read_latency(delay)[1] for delay in range(1, 9)]
    check("read latency within 28 cycles", max(latency) <= 28)
    bound, _, _, _ = stream(32, cycles=12000, warmup=2000, refresh=False, scrub=False)
    check("stream without refresh or scrub is link bound (16 cycles)", abs(bound - 16.0) < 0.05)

    # package defaults
    package = Path(__file__).resolve().parent.parent / "rtl" / "vsc_pkg.sv"
    text = package.read_text()
    found = dict(re.findall(r"(\w+):\s*\d+'d(\d+)", text))
    check("reset values match the package", all(int(found.get(n, -1)) == v for n, v in REGISTERS))
    check("INIT_WAIT matches the package", re.search(r"INIT_WAIT\s*=\s*(\d+)", text).group(1) == str(INIT_WAIT))

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser(prog="vsc_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("stream")
    run.add_argument("--depth", type=int, action="append")
    run.add_argument("--cycles", type=int, default=60000)
    run.add_argument("--no-refresh", action="store_true")
    run.add_argument("--no-scrub", action="store_true")
    run.add_argument("--phy-delay", type=int, default=PHY_DELAY)
    commands.add_parser("latency")
    expectation = commands.add_parser("expect")
    expectation.add_argument("requests", type=Path)
    test = commands.add_parser("selftest")
    test.add_argument("--wrong-expectation", action="store_true")
    arguments = parser.parse_args()

    if arguments.command == "stream":
        for depth in arguments.depth or DEPTHS:
            slowest, per_vault, window, block = stream(
                depth, arguments.cycles, refresh=not arguments.no_refresh, scrub=not arguments.no_scrub,
                phy_delay=arguments.phy_delay)
            scrubs = sum(v.scrub_reads for v in block.vaults)
            refreshes = sum(len(r) for v in block.vaults for r in v.refresh_done)
            peak = max(v.peak for v in block.vaults)
            print(f"depth {depth}: {slowest:.2f} cycles per line (slowest vault), lines per vault {per_vault} "
                  f"in {window} cycles, {refreshes} refreshes, {scrubs} scrub reads, "
                  f"at most {peak} queue entries in use")
    elif arguments.command == "latency":
        for delay in range(1, 9):
            phase, cycles = read_latency(delay)
            print(f"PHY delay {delay} CK_DAT cycles: last beats sampled at CK_LNK phase {phase}, "
                  f"{cycles} CK_CMD cycles to lnk_rsp_valid")
    elif arguments.command == "expect":
        for response in expect(parse_requests(arguments.requests.read_text())):
            print(format_response(response))
    else:
        return selftest(arguments.wrong_expectation)
    return 0


if __name__ == "__main__":
    sys.exit(main())
