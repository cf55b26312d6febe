#!/usr/bin/env python3
"""Transaction-level reference model of RSCH, giving the east-port TLPs of a scenario."""

import argparse
import json
import sys
from dataclasses import dataclass, field

TAGS = 128
CQS = 64
SLOTS = 64
OPEN_CHUNK_LIMIT = 32
BUILDER_GRANTS = 4
PAGE_BYTES = 4096
CHUNK_BYTES = 256
BEAT_BYTES = 32
BEATS_PER_CHUNK = 8
FULL_TLP_DATA_CREDITS = 16
FMT_3DW_DATA = 0b010
FMT_4DW_DATA = 0b011
HEADER_WIDTH = 12
DATA_WIDTH = 16

STATUS_CONTRACT = 1 << 0
STATUS_BAD_DOORBELL = 1 << 1


class ContractError(Exception):
    """The scenario breaks a contract whose outcome the specification leaves undefined."""


def credit_allows(limit, consumed, needed, width, infinite=False):
    if infinite:
        return True
    modulus = 1 << width
    return (limit - (consumed + needed)) % modulus <= modulus >> 1


def data_credits(dwords):
    return (dwords + 3) // 4


def page_pointer_location(tag, index):
    """Macro and word address of page-pointer entry index (page index + 1) of a tag."""
    macro = ((tag >> 5) << 1) | (index & 1)
    address = ((tag & 31) << 3) | (index >> 1)
    return macro, address


def bytes_to_dwords(data):
    return [int.from_bytes(data[i:i + 4], "little") for i in range(0, len(data), 4)]


@dataclass
class Tlp:
    kind: str
    tag: int
    address: int
    dwords: list
    chunk: int = -1
    part: int = 0

    @property
    def length(self):
        return self.dwords[0] & 0x3FF or 1024

    @property
    def header_dwords(self):
        return 3 if self.dwords[0] >> 29 == FMT_3DW_DATA else 4

    @property
    def payload(self):
        return self.dwords[self.header_dwords:]

    def header_fields(self):
        header = self.dwords
        return {
            "fmt": header[0] >> 29,
            "type": (header[0] >> 24) & 0x1F,
            "reserved": ((header[0] >> 14) & 0x3FF) | (((header[0] >> 10) & 0x3) << 10),
            "relaxed_ordering": (header[0] >> 13) & 1,
            "no_snoop": (header[0] >> 12) & 1,
            "length": header[0] & 0x3FF,
            "requester_id": header[1] >> 16,
            "tlp_tag": (header[1] >> 8) & 0xFF,
            "last_be": (header[1] >> 4) & 0xF,
            "first_be": header[1] & 0xF,
            "address": (header[2] & 0xFFFFFFFC if self.header_dwords == 3
                        else (header[2] << 32) | (header[3] & 0xFFFFFFFC)),
        }

    def beats(self):
        """East-port beats as (dwords, sop, eop, last_dw)."""
        total = len(self.dwords)
        count = (total + 7) // 8
        result = []
        for index in range(count):
            words = self.dwords[8 * index:8 * index + 8]
            words = words + [0] * (8 - len(words))
            last = index == count - 1
            result.append((words, index == 0, last, (total - 1) % 8 if last else 7))
        return result

    def to_dict(self):
        return {
            "kind": self.kind,
            "tag": self.tag,
            "chunk": self.chunk,
            "part": self.part,
            "address": f"0x{self.address:016x}",
            "length": self.length,
            "header": self.header_fields(),
            "dwords": [f"{word:08x}" for word in self.dwords],
        }


@dataclass
class Retire:
    tag: int
    kind = "retire"

    def to_dict(self):
        return {"kind": "retire", "tag": self.tag}


def write_header(length, address, requester_id, attr=0):
    """Memory-write header, 3DW below 4 GB and 4DW at or above it (PCI Express Base Specification,
    2.2.4.1); attr is {Attr[1] Relaxed Ordering, Attr[0] No Snoop}."""
    last_be = 0x0 if length == 1 else 0xF
    below = address >> 32 == 0
    header = [
        ((FMT_3DW_DATA if below else FMT_4DW_DATA) << 29) | (0b00000 << 24) | ((attr & 0x3) << 12)
        | (length & 0x3FF),
        (requester_id << 16) | (0 << 8) | (last_be << 4) | 0xF,
    ]
    if below:
        return header + [address & 0xFFFFFFFC]
    return header + [(address >> 32) & 0xFFFFFFFF, address & 0xFFFFFFFC]


@dataclass
class Credits:
    ph_limit: int = 0
    pd_limit: int = 0
    ph_consumed: int = 0
    pd_consumed: int = 0
    ph_infinite: bool = False
    pd_infinite: bool = False

    def allows(self, headers, data):
        return (credit_allows(self.ph_limit, self.ph_consumed, headers, HEADER_WIDTH, self.ph_infinite)
                and credit_allows(self.pd_limit, self.pd_consumed, data, DATA_WIDTH, self.pd_infinite))

    def debit(self, headers, data):
        self.ph_consumed = (self.ph_consumed + headers) % (1 << HEADER_WIDTH)
        self.pd_consumed = (self.pd_consumed + data) % (1 << DATA_WIDTH)


@dataclass
class CompletionQueue:
    base: int = 0
    size: int = 0
    head: int = 0
    tail: int = 0
    phase: int = 1
    free: int = 0

    @property
    def entries(self):
        return self.size + 1

    def setup(self, size):
        self.size = size
        self.head = 0
        self.tail = 0
        self.phase = 1
        self.free = size

    def doorbell(self, new_head):
        """Apply a head doorbell, returning False when it is dropped."""
        freed = (new_head - self.head) % self.entries
        written = (self.tail - self.head) % self.entries
        if new_head > self.size or freed > written:
            return False
        self.head = new_head
        self.free += freed
        return True

    def advance_tail(self):
        slot, phase = self.tail, self.phase
        if self.tail == self.size:
            self.tail = 0
            self.phase ^= 1
        else:
            self.tail += 1
        return slot, phase


@dataclass
class Context:
    prp1: int
    cid: int
    sq: int
    dw0: int


@dataclass
class Chunk:
    slot: int
    tag: int
    index: int
    last: bool
    status: int
    data: bytes


@dataclass
class Job:
    tlps: list
    slot: int
    entry: Tlp = None
    retire_tag: int = -1


@dataclass
class Rsch:
    credits: Credits = field(default_factory=Credits)
    num_sq: int = 32
    enable: bool = False
    requester_id: int = 0
    status: int = 0
    relaxed_enable: bool = False
    no_snoop_enable: bool = False

    def __post_init__(self):
        self.sq_weight = [0] * self.num_sq
        self.sq_cq = [0] * self.num_sq
        self.sq_relaxed = [0] * self.num_sq
        self.sq_no_snoop = [0] * self.num_sq
        self.sq_head = [0] * self.num_sq
        self.queues = [[] for _ in range(self.num_sq)]
        self.cqs = [CompletionQueue() for _ in range(CQS)]
        self.contexts = [None] * TAGS
        self.page_macros = [[None] * 256 for _ in range(8)]
        self.open_chunks = {}
        self.expected_offset = [0] * TAGS
        self.free_slots = list(range(SLOTS))
        self.last_served = None
        self.served_count = 0
        self.jobs = []
        self.output = []

    # Register access

    def apb_write(self, address, value):
        if address == 0x000:
            self.enable = bool(value & 1)
            self.relaxed_enable = bool(value & 2)
            self.no_snoop_enable = bool(value & 4)
        elif address == 0x004:
            self.requester_id = value & 0xFFFF
        elif address == 0x008:
            self.status &= ~(value & 0x3)
        elif 0x100 <= address < 0x100 + 4 * self.num_sq:
            sq = (address - 0x100) // 4
            self.sq_weight[sq] = value & 0xF
            self.sq_cq[sq] = (value >> 8) & 0x3F
            self.sq_relaxed[sq] = (value >> 16) & 1
            self.sq_no_snoop[sq] = (value >> 17) & 1
        elif 0x200 <= address < 0x400:
            cq = (address - 0x200) // 8
            if address & 4:
                self.cqs[cq].base = (self.cqs[cq].base & 0xFFFFFFFF) | ((value & 0xFFFFFFFF) << 32)
            else:
                self.cqs[cq].base = (self.cqs[cq].base & ~0xFFFFFFFF) | (value & 0xFFFFFFFF)
        elif 0x400 <= address < 0x500:
            self.cqs[(address - 0x400) // 4].setup(value & 0xFFFF)

    def apb_read(self, address):
        if address == 0x000:
            return int(self.enable) | (int(self.relaxed_enable) << 1) | (int(self.no_snoop_enable) << 2)
        if address == 0x004:
            return self.requester_id
        if 0x100 <= address < 0x100 + 4 * self.num_sq:
            sq = (address - 0x100) // 4
            return (self.sq_weight[sq] | (self.sq_cq[sq] << 8) | (self.sq_relaxed[sq] << 16)
                    | (self.sq_no_snoop[sq] << 17))
        if address == 0x008:
            return self.status
        if address == 0x00C:
            return len(self.free_slots)
        if address == 0x010:
            return self.credits.ph_limit | (self.credits.ph_consumed << 16)
        if address == 0x014:
            return self.credits.pd_limit | (self.credits.pd_consumed << 16)
        if 0x500 <= address < 0x600:
            cq = self.cqs[(address - 0x500) // 4]
            return cq.head | (cq.tail << 16)
        if 0x600 <= address < 0x700:
            cq = self.cqs[(address - 0x600) // 4]
            return cq.free | (cq.phase << 16)
        return 0

    # Command port

    def cmd_context(self, tag, prp1, cid, sq, dw0):
        if self.contexts[tag] is not None:
            raise ContractError(f"tag {tag} written again before its retirement")
        self.contexts[tag] = Context(prp1 & ~0x3, cid & 0xFFFF, sq & 0x3F, dw0 & 0xFFFFFFFF)
        for index in range(16):
            macro, address = page_pointer_location(tag, index)
            self.page_macros[macro][address] = None
        self.expected_offset[tag] = 0

    def cmd_page(self, tag, index, address):
        macro, word = page_pointer_location(tag, index & 0xF)
        self.page_macros[macro][word] = address & ~0xFFF

    def cmd_doorbell(self, cq, head):
        if not self.cqs[cq].doorbell(head & 0xFFFF):
            self.status |= STATUS_BAD_DOORBELL

    def cmd_sq_head(self, sq, head):
        self.sq_head[sq] = head & 0xFFFF

    def credit_update(self, ph_limit=None, pd_limit=None, ph_infinite=None, pd_infinite=None):
        if ph_limit is not None:
            self.credits.ph_limit = ph_limit % (1 << HEADER_WIDTH)
        if pd_limit is not None:
            self.credits.pd_limit = pd_limit % (1 << DATA_WIDTH)
        if ph_infinite is not None:
            self.credits.ph_infinite = ph_infinite
        if pd_infinite is not None:
            self.credits.pd_infinite = pd_infinite

    # West port

    def west_beat(self, tag, offset, data, last=False, status=0):
        """Offer one beat. Returns False when RSCH cannot take it (no free slot)."""
        if offset % BEATS_PER_CHUNK == 0 and tag not in self.open_chunks:
            if not self.free_slots:
                return False
            if len(self.open_chunks) >= OPEN_CHUNK_LIMIT:
                self.status |= STATUS_CONTRACT
            if self.contexts[tag] is None:
                self.status |= STATUS_CONTRACT
            self.open_chunks[tag] = (self.free_slots.pop(0), bytearray())
        elif tag not in self.open_chunks or offset != self.expected_offset[tag]:
            self.status |= STATUS_CONTRACT
            return True
        if last and offset % BEATS_PER_CHUNK != BEATS_PER_CHUNK - 1:
            self.status |= STATUS_CONTRACT
        slot, staged = self.open_chunks[tag]
        staged.extend(bytes(data))
        self.expected_offset[tag] = offset + 1
        if offset % BEATS_PER_CHUNK == BEATS_PER_CHUNK - 1:
            del self.open_chunks[tag]
            context = self.contexts[tag]
            if context is None:
                self.free_slots.append(slot)
                return True
            chunk = Chunk(slot, tag, offset // BEATS_PER_CHUNK, bool(last), status & 0x7FFF, bytes(staged))
            self.queues[context.sq].append(chunk)
        return True

    # Arbiter

    def eligible(self, sq):
        if not self.enable or not self.queues[sq] or self.sq_weight[sq] == 0:
            return False
        if len(self.jobs) >= BUILDER_GRANTS:
            return False
        if not self.credits.allows(1, FULL_TLP_DATA_CREDITS):
            return False
        if self.queues[sq][0].last and self.cqs[self.sq_cq[sq]].free == 0:
            return False
        return True

    def pick(self):
        eligible = [self.eligible(sq) for sq in range(self.num_sq)]
        last = self.last_served
        if last is not None and eligible[last] and self.served_count < self.sq_weight[last]:
            self.served_count += 1
            return last
        start = 0 if last is None else last + 1
        for step in range(self.num_sq):
            sq = (start + step) % self.num_sq
            if eligible[sq]:
                self.last_served = sq
                self.served_count = 1
                return sq
        return None

    def grant(self, sq):
        chunk = self.queues[sq].pop(0)
        # The attributes are sampled once, at the grant, for both writes of a split chunk
        attr = ((self.sq_relaxed[sq] & int(self.relaxed_enable)) << 1) | (self.sq_no_snoop[sq] & int(self.no_snoop_enable))
        job = Job(self.build_data(chunk, attr), chunk.slot)
        if chunk.last:
            cq = self.cqs[self.sq_cq[sq]]
            cq.free -= 1
            job.entry = self.build_entry(chunk, self.sq_cq[sq])
            job.retire_tag = chunk.tag
        self.jobs.append(job)

    # TLP builder

    def page_base(self, tag, page):
        if page == 0:
            return self.contexts[tag].prp1 & ~0xFFF
        macro, word = page_pointer_location(tag, page - 1)
        pointer = self.page_macros[macro][word]
        if pointer is None:
            raise ContractError(f"tag {tag} has no pointer for page {page}")
        return pointer

    def build_data(self, chunk, attr=0):
        context = self.contexts[chunk.tag]
        position = (context.prp1 & 0xFFF) + CHUNK_BYTES * chunk.index
        page = position >> 12
        offset = position & 0xFFF
        address = self.page_base(chunk.tag, page) + offset
        if offset + CHUNK_BYTES <= PAGE_BYTES:
            parts = [(address, 0, 64)]
        else:
            first = (PAGE_BYTES - offset) // 4
            parts = [(address, 0, first), (self.page_base(chunk.tag, page + 1), first, 64 - first)]
        words = bytes_to_dwords(chunk.data)
        tlps = []
        for number, (part_address, start, length) in enumerate(parts):
            dwords = write_header(length, part_address, self.requester_id, attr) + words[start:start + length]
            tlps.append(Tlp("data", chunk.tag, part_address, dwords, chunk.index, number))
        return tlps

    # Completion builder

    def build_entry(self, chunk, cq_index):
        context = self.contexts[chunk.tag]
        cq = self.cqs[cq_index]
        slot, phase = cq.advance_tail()
        address = (cq.base + 16 * slot) % (1 << 64)
        entry = [
            context.dw0,
            0,
            (context.sq << 16) | self.sq_head[context.sq],
            (chunk.status << 17) | (phase << 16) | context.cid,
        ]
        # The entry always carries Relaxed Ordering and No Snoop clear
        return Tlp("entry", chunk.tag, address, write_header(4, address, self.requester_id, 0) + entry, chunk.index)

    # East port

    def send_ready(self):
        if not self.jobs:
            return None
        job = self.jobs[0]
        tlp = job.tlps[0] if job.tlps else job.entry
        if self.credits.allows(1, data_credits(tlp.length)):
            return tlp
        return None

    def send(self):
        job = self.jobs[0]
        if job.tlps:
            tlp = job.tlps.pop(0)
            if not job.tlps:
                self.free_slots.append(job.slot)
        else:
            tlp = job.entry
            job.entry = None
        self.credits.debit(1, data_credits(tlp.length))
        self.output.append(tlp)
        if not job.tlps and job.entry is None:
            self.jobs.pop(0)
            if job.retire_tag >= 0:
                self.contexts[job.retire_tag] = None
                self.output.append(Retire(job.retire_tag))

    def run(self):
        """Grant and send until nothing more can move. Returns the number of steps taken."""
        steps = 0
        while True:
            sq = self.pick()
            if sq is not None:
                self.grant(sq)
            elif self.send_ready() is not None:
                self.send()
            else:
                return steps
            steps += 1


def pattern_dword(cid, index):
    """Payload dword index of a command in scenarios, unique within the command."""
    return ((cid & 0xFFFF) << 16) | (index & 0xFFFF)


def command_beat(cid, beat):
    words = [pattern_dword(cid, 8 * beat + k) for k in range(8)]
    return b"".join(word.to_bytes(4, "little") for word in words)


class Scenario:
    """Applies a scenario (a dict as read from JSON) to a model."""

    def __init__(self, description):
        self.description = description
        self.model = Rsch()
        self.commands = {}
        self.next_beat = {}
        self.setup(description.get("config", {}))

    def setup(self, config):
        model = self.model
        credits = config.get("credits", {})
        model.credits = Credits(
            parse(credits.get("ph_limit", 64)), parse(credits.get("pd_limit", 1024)),
            parse(credits.get("ph_consumed", 0)), parse(credits.get("pd_consumed", 0)),
            bool(credits.get("ph_infinite", False)), bool(credits.get("pd_infinite", False)))
        model.apb_write(0x004, parse(config.get("req_id", 0)))
        for sq in config.get("sqs", []):
            model.apb_write(0x100 + 4 * sq["sq"], sq.get("weight", 1) | (sq.get("cq", 0) << 8)
                            | (int(sq.get("relaxed", 0)) << 16) | (int(sq.get("no_snoop", 0)) << 17))
        for cq in config.get("cqs", []):
            base = parse(cq["base"])
            model.apb_write(0x200 + 8 * cq["cq"], base & 0xFFFFFFFF)
            model.apb_write(0x204 + 8 * cq["cq"], base >> 32)
            model.apb_write(0x400 + 4 * cq["cq"], cq["entries"] - 1)
        model.apb_write(0x000, int(config.get("enable", 1)) | (int(config.get("relaxed_enable", 0)) << 1)
                        | (int(config.get("no_snoop_enable", 0)) << 2))

    def step(self, action):
        model = self.model
        op = action["op"]
        if op == "command":
            tag = action["tag"]
            self.commands[tag] = action
            self.next_beat[tag] = 0
            model.cmd_context(tag, parse(action["prp1"]), action.get("cid", tag), action["sq"],
                              parse(action.get("dw0", 0)))
            for index, pointer in enumerate(action.get("pages", [])):
                model.cmd_page(tag, index, parse(pointer))
        elif op == "data":
            for tag in action["tags"]:
                self.send_beats(tag, action.get("beats"))
        elif op == "interleave":
            pending = list(action["tags"])
            while pending:
                for tag in list(pending):
                    if not self.send_beats(tag, 1):
                        pending.remove(tag)
        elif op == "apb_write":
            model.apb_write(parse(action["address"]), parse(action["value"]))
        elif op == "run":
            model.run()
        elif op == "partner":
            self.drain_with_partner(parse(action["ph"]), parse(action["pd"]))
        elif op == "doorbell":
            model.cmd_doorbell(action["cq"], action["head"])
        elif op == "sq_head":
            model.cmd_sq_head(action["sq"], action["head"])
        elif op == "credits":
            model.credit_update(parse_optional(action.get("ph_limit")), parse_optional(action.get("pd_limit")),
                                action.get("ph_infinite"), action.get("pd_infinite"))
        elif op == "apb":
            model.apb_write(parse(action["address"]), parse(action["value"]))
        else:
            raise ValueError(f"unknown step {op}")

    def send_beats(self, tag, count=None):
        """Send up to count beats of a command in order. Returns False when it has none left."""
        command = self.commands[tag]
        total = command["length"] // BEAT_BYTES
        count = total if count is None else count
        sent = 0
        while sent < count and self.next_beat[tag] < total:
            beat = self.next_beat[tag]
            last = beat == total - 1
            data = command_beat(command.get("cid", tag), beat)
            if not self.model.west_beat(tag, beat, data, last, command.get("status", 0)):
                self.model.run()
                if not self.model.west_beat(tag, beat, data, last, command.get("status", 0)):
                    raise RuntimeError("west port blocked with no way to free a slot")
            self.next_beat[tag] = beat + 1
            sent += 1
        return self.next_beat[tag] < total

    def drain_with_partner(self, header_window, data_window):
        """Run while a link with these buffer sizes returns every credit once a TLP is taken."""
        credits = self.model.credits
        while True:
            credits.ph_limit = (credits.ph_consumed + header_window) % (1 << HEADER_WIDTH)
            credits.pd_limit = (credits.pd_consumed + data_window) % (1 << DATA_WIDTH)
            if self.model.run() == 0:
                return

    def run(self):
        for action in self.description.get("steps", []):
            self.step(action)
        return self.model.output


def parse(value):
    return int(value, 0) if isinstance(value, str) else int(value)


def parse_optional(value):
    return None if value is None else parse(value)


def run_file(path):
    with open(path) as handle:
        return Scenario(json.load(handle)).run()


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("scenario", help="scenario file (JSON)")
    arguments = parser.parse_args(argv)
    output = run_file(arguments.scenario)
    json.dump([event.to_dict() for event in output], sys.stdout, indent=1)
    sys.stdout.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
