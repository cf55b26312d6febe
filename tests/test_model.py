"""Tests of the RSCH reference model against the specification's rules."""

import json
import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import rsch_model as rm  # noqa: E402

CASES = ROOT / "tests" / "cases"


def load(name):
    with open(CASES / f"{name}.json") as handle:
        return json.load(handle)


def run_case(description):
    scenario = rm.Scenario(description)
    output = scenario.run()
    return scenario, output


def data_tlps(output):
    return [event for event in output if isinstance(event, rm.Tlp) and event.kind == "data"]


def entries(output):
    return [event for event in output if isinstance(event, rm.Tlp) and event.kind == "entry"]


def page_list(tag, count):
    return [0x100000000 + (tag << 24) + (index + 1) * 0x3000 for index in range(count)]


def single_command(prp1, length, tag=3, cid=0x55, pd_limit=8000, ph_limit=600, entries_in_cq=4):
    return {
        "config": {
            "req_id": "0x0a0b",
            "sqs": [{"sq": 0, "weight": 1, "cq": 1}],
            "cqs": [{"cq": 1, "base": "0x7700000000", "entries": entries_in_cq}],
            "credits": {"ph_limit": ph_limit, "pd_limit": pd_limit},
        },
        "steps": [
            {"op": "command", "tag": tag, "prp1": prp1, "cid": cid, "sq": 0, "length": length,
             "pages": page_list(tag, 16), "status": 0},
            {"op": "data", "tags": [tag]},
            {"op": "run"},
        ],
    }


def host_image(output):
    memory = {}
    for tlp in data_tlps(output):
        for index, word in enumerate(tlp.payload):
            address = tlp.address + 4 * index
            assert address not in memory, f"host dword 0x{address:x} written twice"
            memory[address] = word
    return memory


def expected_address(prp1, pages, byte):
    position = (prp1 & 0xFFF) + byte
    page = position >> 12
    base = prp1 & ~0xFFF if page == 0 else pages[page - 1]
    return base + (position & 0xFFF)


def check_buffer(output, prp1, length, cid, pages):
    memory = host_image(output)
    assert len(memory) == length // 4
    for index in range(length // 4):
        address = expected_address(prp1, pages, 4 * index)
        assert memory.get(address) == rm.pattern_dword(cid, index), f"dword {index} at 0x{address:x}"


def check_tlp_rules(tlp):
    fields = tlp.header_fields()
    below = tlp.address < 1 << 32
    assert fields["fmt"] == (0b010 if below else 0b011)
    assert tlp.header_dwords == (3 if below else 4)
    assert tlp.beats()[-1][3] == (tlp.header_dwords + len(tlp.payload) - 1) % 8
    assert fields["type"] == 0
    assert fields["reserved"] == 0
    assert fields["tlp_tag"] == 0
    assert fields["first_be"] == 0xF
    assert fields["last_be"] == (0x0 if tlp.length == 1 else 0xF)
    assert fields["address"] == tlp.address
    assert len(tlp.payload) == tlp.length
    assert (tlp.address & 0xFFF) + 4 * tlp.length <= 4096


# 4 KB split

@pytest.mark.parametrize("dword_offset", range(8))
@pytest.mark.parametrize("first_page", [0, 1, 2])
def test_split_all_offsets_and_parities(dword_offset, first_page):
    prp1 = 0x5A000000 + 0x620 + 4 * dword_offset
    length = 12288
    _, output = run_case(single_command(hex(prp1), length))
    pages = page_list(3, 16)
    tlps = data_tlps(output)
    for tlp in tlps:
        check_tlp_rules(tlp)
    check_buffer(output, prp1, length, 0x55, pages)

    # the chunk that leaves first_page splits into (4096 - o) / 4 and the rest
    offset = prp1 & 0xFFF
    chunk = (4096 * (first_page + 1) - offset) // 256
    parts = [tlp for tlp in tlps if tlp.chunk == chunk]
    position = offset + 256 * chunk
    assert len(parts) == 2
    first_length = (4096 - (position & 0xFFF)) // 4
    assert [part.length for part in parts] == [first_length, 64 - first_length]
    assert parts[1].address == pages[first_page]

    # PRP1 is below 4 GB and the page pointers above it, so the first split mixes formats
    if first_page == 0:
        assert [part.header_fields()["fmt"] for part in parts] == [0b010, 0b011]
    assert parts[1].payload[0] == rm.pattern_dword(0x55, 64 * chunk + first_length)

    # both pointers of the split come from different macros or from the context
    if first_page >= 1:
        assert rm.page_pointer_location(3, first_page - 1)[0] != rm.page_pointer_location(3, first_page)[0]


def test_split_page_pointer_interleave():
    for tag in range(rm.TAGS):
        seen = set()
        for index in range(16):
            location = rm.page_pointer_location(tag, index)
            assert location not in seen
            seen.add(location)
            if index > 0:
                assert rm.page_pointer_location(tag, index - 1)[0] != location[0]


def test_aligned_command_does_not_split():
    _, output = run_case(single_command("0x5a002000", 8192))
    tlps = data_tlps(output)
    assert len(tlps) == 32
    assert all(tlp.length == 64 for tlp in tlps)
    assert all(len(tlp.beats()) == 9 for tlp in tlps)
    assert [tlp.beats()[-1][3] for tlp in tlps] == [2] * 16 + [3] * 16


# 64 KB command at unaligned PRP1

def test_maximum_command_unaligned():
    description = load("max_command_unaligned")
    command = description["steps"][0]
    prp1 = int(command["prp1"], 0)
    pages = [int(pointer, 0) for pointer in command["pages"]]
    scenario, output = run_case(description)
    tlps = data_tlps(output)
    assert len(tlps) == 256 + 16
    for tlp in tlps:
        check_tlp_rules(tlp)
        assert tlp.header_fields()["requester_id"] == 0xBEEF
    check_buffer(output, prp1, 65536, 4660, pages)
    last_chunks = [tlp for tlp in tlps if tlp.chunk >= 254]
    assert last_chunks and all(tlp.address & ~0xFFF == pages[15] for tlp in last_chunks)
    assert isinstance(output[-1], rm.Retire) and output[-1].tag == 77
    assert entries(output)[0].address == 0x40000000
    assert len(scenario.model.free_slots) == rm.SLOTS


# Credits

def test_credits_exactly_17_free_for_split_chunk():
    scenario, output = run_case(load("credits_offset4"))
    tlps = data_tlps(output)
    assert len(tlps) == 17
    assert [tlp.length for tlp in tlps[-2:]] == [63, 1]
    assert not entries(output)
    assert scenario.model.credits.pd_consumed == 257

    scenario.step({"op": "credits", "pd_limit": 258})
    scenario.step({"op": "run"})
    assert len(entries(output)) == 1
    assert isinstance(output[-1], rm.Retire)
    assert scenario.model.credits.pd_consumed == 258


def test_credits_exactly_18_free_for_split_chunk_and_entry():
    description = load("credits_offset4")
    description["config"]["credits"]["pd_limit"] = 258
    scenario, output = run_case(description)
    assert len(data_tlps(output)) == 17
    assert len(entries(output)) == 1


def test_credits_16_free_stops_after_first_part():
    description = load("credits_offset4")
    description["config"]["credits"]["pd_limit"] = 256
    scenario, output = run_case(description)
    tlps = data_tlps(output)
    assert len(tlps) == 16 and tlps[-1].length == 63


def test_minimum_partner_one_header_sixteen_data():
    description = load("credits_offset4")
    description["config"]["credits"]["pd_limit"] = 16
    description["config"]["credits"]["ph_limit"] = 1
    description["steps"][-1] = {"op": "partner", "ph": 1, "pd": 16}
    scenario, output = run_case(description)
    assert len(data_tlps(output)) == 17
    assert len(entries(output)) == 1
    check_buffer(output, 0x7000004, 4096, 9, page_list(5, 1))


@pytest.mark.parametrize("limit_extra, sent", [(258, 18), (257, 17)])
def test_credits_modular_wrap(limit_extra, sent):
    description = load("credits_offset4")
    credits = description["config"]["credits"]
    credits["pd_consumed"] = 65536 - 40
    credits["pd_limit"] = (65536 - 40 + limit_extra) % 65536
    credits["ph_consumed"] = 4090
    credits["ph_limit"] = (4090 + 100) % 4096
    scenario, output = run_case(description)
    assert len(data_tlps(output)) + len(entries(output)) == sent
    assert scenario.model.credits.pd_consumed == (65536 - 40 + limit_extra) % 65536
    assert scenario.model.credits.ph_consumed == (4090 + sent) % 4096


def test_header_credits_wrap():
    description = load("credits_offset4")
    credits = description["config"]["credits"]
    credits["pd_limit"] = 1000
    credits["ph_consumed"] = 4090
    credits["ph_limit"] = (4090 + 17) % 4096
    scenario, output = run_case(description)
    assert len(data_tlps(output)) == 17 and not entries(output)
    scenario.step({"op": "credits", "ph_limit": (4090 + 18) % 4096})
    scenario.step({"op": "run"})
    assert len(entries(output)) == 1


@pytest.mark.parametrize("limit, consumed, needed, width, allowed", [
    (257, 240, 17, 16, True),
    (257, 240, 18, 16, False),
    (3, 65530, 9, 16, True),
    (3, 65530, 10, 16, False),
    (0, 0, 0, 16, True),
    (32768, 0, 0, 16, True),
    (32769, 0, 0, 16, False),
    (5, 4094, 7, 12, True),
    (5, 4094, 8, 12, False),
])
def test_credit_rule(limit, consumed, needed, width, allowed):
    assert rm.credit_allows(limit, consumed, needed, width) == allowed


def test_infinite_credits_still_count():
    description = load("credits_offset4")
    credits = description["config"]["credits"]
    credits["pd_limit"] = 0
    credits["pd_infinite"] = True
    scenario, output = run_case(description)
    assert len(entries(output)) == 1
    assert scenario.model.credits.pd_consumed == 258
    assert scenario.model.credits.ph_consumed == 18


# Completion queues

def test_cq_full_blocks_only_last_chunk():
    scenario, output = run_case(load("cq_full"))
    events = [(event.kind, event.tag, getattr(event, "chunk", None)) for event in output]
    first_entry = events.index(("entry", 1, 1))
    blocked = events.index(("data", 2, 3))
    assert events[first_entry + 1] == ("retire", 1, None)
    assert ("data", 2, 2) in events[:blocked]
    tlp_entries = entries(output)
    assert [tlp.address for tlp in tlp_entries] == [0x9000, 0x9010, 0x9000]
    phases = [(tlp.payload[3] >> 16) & 1 for tlp in tlp_entries]
    assert phases == [1, 1, 0]
    assert tlp_entries[1].payload[3] >> 17 == 3
    cq = scenario.model.cqs[2]
    assert (cq.head, cq.tail, cq.phase, cq.free) == (0, 1, 0, 0)


def test_cq_full_waits_for_doorbell():
    description = load("cq_full")
    description["steps"] = description["steps"][:4]
    scenario, output = run_case(description)
    assert len(entries(output)) == 1
    assert scenario.model.apb_read(0x600 + 4 * 2) == (0 | (1 << 16))
    assert scenario.model.queues[1] and scenario.model.queues[1][0].last
    scenario.step({"op": "doorbell", "cq": 2, "head": 1})
    assert scenario.model.apb_read(0x600 + 4 * 2) & 0xFFFF == 1
    scenario.step({"op": "run"})
    assert len(entries(output)) == 2


def test_cq_doorbells_sum_and_bad_doorbell():
    model = rm.Rsch()
    model.apb_write(0x400 + 4 * 7, 3)
    cq = model.cqs[7]
    for _ in range(3):
        cq.free -= 1
        cq.advance_tail()
    assert (cq.tail, cq.free) == (3, 0)
    model.cmd_doorbell(7, 1)
    model.cmd_doorbell(7, 3)
    assert (cq.head, cq.free) == (3, 3)
    assert model.status == 0
    model.cmd_doorbell(7, 1)
    assert (cq.head, cq.free) == (3, 3)
    assert model.status & rm.STATUS_BAD_DOORBELL
    model.apb_write(0x008, rm.STATUS_BAD_DOORBELL)
    assert model.status == 0
    model.cmd_doorbell(7, 3)
    assert cq.free == 3 and model.status == 0


def test_cq_size_write_resets_state():
    model = rm.Rsch()
    model.apb_write(0x400, 15)
    assert model.apb_read(0x500) == 0
    assert model.apb_read(0x600) == 15 | (1 << 16)


# Formats

def test_data_header_format():
    _, output = run_case(single_command("0x1234567890abc000", 512))
    tlp = data_tlps(output)[0]
    assert tlp.dwords[:4] == [0x60000040, 0x0A0B00FF, 0x12345678, 0x90ABC000]
    beats = tlp.beats()
    assert len(beats) == 9
    assert beats[0][1] and not beats[0][2]
    assert beats[-1][2] and beats[-1][3] == 3
    assert beats[0][0][4:8] == [rm.pattern_dword(0x55, index) for index in range(4)]


def test_data_header_below_4gb():
    _, output = run_case(single_command("0x3b6be000", 512))
    tlp = data_tlps(output)[0]
    assert tlp.dwords[:3] == [0x40000040, 0x0A0B00FF, 0x3B6BE000]
    beats = tlp.beats()
    assert len(beats) == 9
    assert beats[-1][2] and beats[-1][3] == 2
    assert beats[0][0][3:8] == [rm.pattern_dword(0x55, index) for index in range(5)]
    assert beats[8][0][:3] == [rm.pattern_dword(0x55, index) for index in range(61, 64)]


def test_one_dword_tlp_format():
    _, output = run_case(single_command("0x5a000ffc", 512))
    first, second = data_tlps(output)[:2]
    assert first.length == 1 and second.length == 63
    assert first.dwords[1] & 0xFF == 0x0F
    assert first.dwords[0] >> 29 == 0b010 and second.dwords[0] >> 29 == 0b011
    assert first.beats() == [(first.dwords + [0] * 4, True, True, 3)]
    assert second.address == page_list(3, 1)[0]
    assert second.beats()[-1][3] == (4 + 63 - 1) % 8


def test_one_dword_tlp_above_4gb_then_below():
    description = single_command("0x2000000000000ffc", 512)
    description["steps"][0]["pages"] = ["0x5b000000"] + page_list(3, 15)
    _, output = run_case(description)
    first, second = data_tlps(output)[:2]
    assert first.dwords[0] >> 29 == 0b011 and first.beats() == [(first.dwords + [0] * 3, True, True, 4)]
    assert second.dwords[:3] == [0x4000003F, 0x0A0B00FF, 0x5B000000]
    assert len(second.beats()) == 9 and second.beats()[-1][3] == (3 + 63 - 1) % 8


def test_entry_format_and_retirement():
    description = single_command("0x5a000000", 512, cid=0xBEEF)
    description["steps"][0]["dw0"] = "0xcafef00d"
    description["steps"][0]["status"] = 0x4321
    description["steps"].insert(1, {"op": "sq_head", "sq": 0, "head": 0x0102})
    scenario, output = run_case(description)
    entry = entries(output)[0]
    assert entry.dwords == [0x60000004, 0x0A0B00FF, 0x77, 0x00000000,
                            0xCAFEF00D, 0, (0 << 16) | 0x0102, (0x4321 << 17) | (1 << 16) | 0xBEEF]
    assert entry.beats() == [(entry.dwords, True, True, 7)]
    assert output.index(entry) == len(output) - 2
    assert isinstance(output[-1], rm.Retire) and output[-1].tag == 3


def test_entries_across_4gb():
    # The CQ starts 32 bytes below 4 GB, so its third entry is the first above it
    description = single_command("0x5a000000", 512, entries_in_cq=4)
    description["config"]["cqs"][0]["base"] = "0xffffffe0"
    for tag in (4, 5, 6, 7):
        description["steps"].append({"op": "doorbell", "cq": 1, "head": (tag - 4) % 4})
        description["steps"].append({"op": "command", "tag": tag, "prp1": hex(0x5a000000 + 0x1000 * tag), "cid": tag,
                                     "sq": 0, "length": 512, "status": 0})
        description["steps"].append({"op": "data", "tags": [tag]})
        description["steps"].append({"op": "run"})
    _, output = run_case(description)
    tlp_entries = entries(output)
    assert [tlp.address for tlp in tlp_entries] == [0xFFFFFFE0, 0xFFFFFFF0, 0x100000000, 0x100000010, 0xFFFFFFE0]
    assert [tlp.header_dwords for tlp in tlp_entries] == [3, 3, 4, 4, 3]
    assert [tlp.beats()[0][3] for tlp in tlp_entries] == [6, 6, 7, 7, 6]
    below = tlp_entries[0]
    assert below.dwords[:3] == [0x40000004, 0x0A0B00FF, 0xFFFFFFE0]
    assert below.beats()[0][0][3:7] == below.payload and below.beats()[0][0][7] == 0
    assert below.payload[3] & 0xFFFF == 0x55
    assert tlp_entries[2].dwords[2:4] == [0x1, 0x0]


def test_entry_carries_sq_head_at_build():
    description = single_command("0x5a000000", 512)
    description["steps"].insert(2, {"op": "sq_head", "sq": 0, "head": 9})
    _, output = run_case(description)
    assert entries(output)[0].payload[2] & 0xFFFF == 9


# Order, arbitration and contracts

def test_weighted_round_robin_order():
    _, output = run_case(load("wrr"))
    order = [(tlp.tag, tlp.chunk) for tlp in data_tlps(output)]
    assert order == [(10, 0), (10, 1), (11, 0), (10, 2), (10, 3), (11, 1), (11, 2), (11, 3)]
    assert all(tlp.tag != 12 for tlp in output if isinstance(tlp, rm.Tlp))


def test_entry_after_last_data_of_its_command():
    _, output = run_case(load("cq_full"))
    waiting_retire = set()
    for event in output:
        if isinstance(event, rm.Retire):
            waiting_retire.discard(event.tag)
        elif event.kind == "entry":
            waiting_retire.add(event.tag)
        else:
            assert event.tag not in waiting_retire


def test_contract_no_context_sets_status():
    model = rm.Rsch()
    model.west_beat(4, 0, bytes(32))
    assert model.status & rm.STATUS_CONTRACT


def test_contract_tag_reuse_before_retirement():
    model = rm.Rsch()
    model.cmd_context(6, 0, 1, 0, 0)
    with pytest.raises(rm.ContractError):
        model.cmd_context(6, 0, 2, 0, 0)


def test_contract_last_beat_not_at_chunk_end():
    model = rm.Rsch()
    model.cmd_context(6, 0, 1, 0, 0)
    model.west_beat(6, 0, bytes(32))
    model.west_beat(6, 1, bytes(32), last=True)
    assert model.status & rm.STATUS_CONTRACT


def test_command_line_prints_tlps(capsys):
    assert rm.main([str(CASES / "wrr.json")]) == 0
    printed = json.loads(capsys.readouterr().out)
    assert printed[0]["header"]["length"] == 64
    assert printed[-1] == {"kind": "retire", "tag": 11}


# Queue attributes (release 1.1)

def attribute_command(prp1, relaxed, no_snoop, relaxed_enable, no_snoop_enable):
    description = single_command(prp1, 1024)
    description["config"]["sqs"][0].update(relaxed=relaxed, no_snoop=no_snoop)
    description["config"].update(relaxed_enable=relaxed_enable, no_snoop_enable=no_snoop_enable)
    return description


@pytest.mark.parametrize("relaxed", [0, 1])
@pytest.mark.parametrize("no_snoop", [0, 1])
@pytest.mark.parametrize("relaxed_enable", [0, 1])
@pytest.mark.parametrize("no_snoop_enable", [0, 1])
def test_attributes_follow_queue_and_enables(relaxed, no_snoop, relaxed_enable, no_snoop_enable):
    # A chunk at offset 0xf40 splits, so both writes of one chunk are seen
    _, output = run_case(attribute_command("0x5a000f40", relaxed, no_snoop, relaxed_enable,
                                           no_snoop_enable))
    writes = data_tlps(output)
    assert len(writes) > 4 and any(tlp.part == 1 for tlp in writes)
    for tlp in writes:
        fields = tlp.header_fields()
        assert fields["relaxed_ordering"] == relaxed & relaxed_enable
        assert fields["no_snoop"] == no_snoop & no_snoop_enable
        assert fields["reserved"] == 0
    entry = entries(output)[0]
    assert entry.header_fields()["relaxed_ordering"] == 0 and entry.header_fields()["no_snoop"] == 0
    assert entry.dwords[0] == 0x60000004


def test_attribute_read_back():
    model = rm.Rsch(num_sq=16)
    model.apb_write(0x100 + 4 * 5, 0x3 | (7 << 8) | (1 << 16) | (1 << 17))
    model.apb_write(0x000, 0x7)
    assert model.apb_read(0x100 + 4 * 5) == 0x3 | (7 << 8) | (1 << 16) | (1 << 17)
    assert model.apb_read(0x000) == 0x7
    model.apb_write(0x000, 0x1)
    assert model.apb_read(0x000) == 0x1


def test_attribute_change_applies_to_later_grants():
    description = attribute_command("0x5a000000", 1, 1, 1, 1)
    steps = description["steps"]
    # Tag 3 is granted and sent before the write, tag 4 after it
    steps.insert(2, {"op": "run"})
    steps.insert(3, {"op": "apb_write", "address": "0x000", "value": "0x1"})
    steps.insert(4, {"op": "command", "tag": 4, "prp1": "0x6b000000", "cid": 4, "sq": 0,
                     "length": 512, "pages": page_list(4, 16), "status": 0})
    steps.insert(5, {"op": "data", "tags": [4]})
    _, output = run_case(description)
    by_tag = {}
    for tlp in data_tlps(output):
        by_tag.setdefault(tlp.tag, set()).add(tlp.dwords[0] >> 12 & 3)
    assert by_tag == {3: {3}, 4: {0}}
