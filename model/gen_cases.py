import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import btrx_model as m

ROOT = pathlib.Path(__file__).resolve().parent.parent
COMMAND = "python3 model/gen_cases.py"

LAP0 = 0x9E8B33
LAP1 = 0x5A31C7
UAP0 = 0x47
UAP1 = 0x9C
DISTANCE = 6
SYNC0 = m.sync_word(LAP0)
SYNC1 = m.sync_word(LAP1)
SYNC2 = m.sync_word(0x2C6D15)
FIVE_SLOT_US = 2871
THREE_SLOT_US = 1626
ONE_SLOT_US = 366
EDR2_US = 2876
EDR3_US = 2878
FIGURE_TAG = 0xF0

EVENT_WAVE = 1
EVENT_COMMAND = 2
EVENT_SMP_RESET = 3
EVENT_SMP_RELEASE = 4
EVENT_CORE_RESET = 5
EVENT_CORE_RELEASE = 6
EVENT_STALL = 7
EVENT_UNSTALL = 8
EVENT_END = 9


class Scenario:
    def __init__(self, name, microseconds, seed):
        self.name = name
        self.microseconds = microseconds
        self.rng = np.random.default_rng(seed)
        self.data = np.zeros((80, microseconds, 4), np.int16)
        self.waves = []
        self.wave_offsets = {}
        self.events = []
        self.commands = []
        self.writes = []
        self.time_writes = []
        self.stalls = []
        self.gaps = []
        self.core_resets = []
        self.open_stall = None
        self.open_gap = None
        self.open_core = None

    # STIMULUS
    def place(self, channel, us, beats):
        key = id(beats)
        if key not in self.wave_offsets:
            self.wave_offsets[key] = sum(len(w) for w in self.waves)
            self.waves.append(beats)
        end = us + len(beats)
        assert end <= self.microseconds, f"wave on channel {channel} runs past the end"
        assert not np.any(self.data[channel, us:end]), f"waves overlap on channel {channel} at {us}"
        self.data[channel, us:end] = beats
        self.events.append((us, channel, EVENT_WAVE, (self.wave_offsets[key] << 13) | len(beats)))

    def packet(self, code=0, packet_type=0x4, length=ONE_SLOT_US, edr_rate=0, offset=10e3, timing=0.125,
               amplitude=100, seed=None, sync=None, uap=None):
        sync = (SYNC0, SYNC1)[code] if sync is None else sync
        uap = (UAP0, UAP1)[code] if uap is None else uap
        packet = m.build_packet(sync, uap, packet_type, length, self.rng, seed=seed, edr_rate=edr_rate)
        beats = m.transmit(packet, offset, timing, amplitude, 1.5, phase=self.rng.uniform(0, 2 * np.pi),
                           rng=self.rng)
        return packet, beats

    def energy_only(self, length, amplitude=100):
        bits = [int(v) for v in self.rng.integers(2, size=length)]
        packet = dict(gfsk_bits=bits, dpsk_steps=[])
        return m.transmit(packet, 15e3, 0.3, amplitude, 1.5, phase=self.rng.uniform(0, 2 * np.pi), rng=self.rng)

    def header_then_tone(self, offset, tone, length):
        packet = m.build_packet(SYNC0, UAP0, 0x4, 200, self.rng, seed=9)
        packet["gfsk_bits"] = packet["gfsk_bits"][:len(m.access_code_bits(SYNC0)) + m.HEADER_SYMBOLS]
        head = m.transmit(packet, offset, 0.25, 100, 1.5, phase=0.3, rng=self.rng)[:-3]
        t = np.arange(2 * length) * 0.5
        theta = np.angle(head[-1, 2] + 1j * head[-1, 3])
        samples = 100 * np.exp(1j * (theta + 2 * np.pi * tone * 1e-6 * (t + 0.5)))
        samples += 1.5 * (self.rng.standard_normal(len(t)) + 1j * self.rng.standard_normal(len(t)))
        i = np.clip(np.round(samples.real), -128, 127).astype(int)
        q = np.clip(np.round(samples.imag), -128, 127).astype(int)
        tail = np.stack([i[0::2], q[0::2], i[1::2], q[1::2]], axis=1)
        return np.concatenate([head, tail]).astype(np.int16)

    # CONTROL
    def command(self, us, slot, opcode, target, tag, address, length=None, data=(), final=False):
        length = len(data) if length is None else length
        header = (opcode << 28) | (target << 24) | (tag << 16) | (address << 8) | length
        words = [header] + list(data)
        # commands at one slot run in order, so each write is keyed by its command as well
        key = (us, slot, len(self.commands))
        self.commands.append(dict(us=us, slot=slot, key=key, words=words, opcode=opcode, target=target, tag=tag,
                                  address=address, length=length, data=list(data), final=final))
        status = m.command_status(opcode, target, length)
        if status == 0 and opcode == 1:
            for n, value in enumerate(data):
                register = (address + n) & 0xFF
                if target < 4:
                    self.writes.append((key, target, register, value))
                else:
                    self.top_write(key, register, value)

    def top_write(self, key, register, value):
        if register == 0x03:
            self.time_high = value & 0xFFFF
        elif register == 0x02:
            self.time_writes.append((key, (getattr(self, "time_high", 0) << 32) | (value & 0xFFFFFFFF)))

    def configure(self, us, partitions=range(4), slot=70, ctrl=1):
        cfg = UAP0 | (UAP1 << 8) | (DISTANCE << 16) | (3 << 24)
        for p in partitions:
            data = [ctrl, 0x400, 8, SYNC0 & 0xFFFFFFFF, SYNC0 >> 32, SYNC1 & 0xFFFFFFFF, SYNC1 >> 32, cfg, 0]
            self.command(us, slot, 1, p, 0x10 + p, 0x01, data=data)

    def control(self, us, slot, kind):
        self.events.append((us, slot, kind, 0))
        if kind == EVENT_STALL:
            self.open_stall = us
        elif kind == EVENT_UNSTALL:
            self.stalls.append((self.open_stall, us + 1))
            self.open_stall = None
        elif kind == EVENT_SMP_RESET:
            self.open_gap = (us, max(0, slot - 6))
        elif kind == EVENT_SMP_RELEASE:
            self.gaps.append((self.open_gap, (us + 1, 0)))
            self.open_gap = None
        elif kind == EVENT_CORE_RESET:
            self.open_core = (us, max(0, slot - 6))
            self.core_resets.append(self.open_core)
        elif kind == EVENT_CORE_RELEASE:
            self.gaps.append((self.open_core, (us + 1, 0)))
            self.open_core = None


def response_for(command, registers, top):
    status = m.command_status(command["opcode"], command["target"], command["length"])
    data = []
    mask = []
    if status == 0 and command["opcode"] == 2:
        for n in range(command["length"]):
            address = (command["address"] + n) & 0xFF
            value, exact = registers(command["target"], address) if command["target"] < 4 else top(address)
            data.append(value)
            mask.append(exact)
    words = m.response_record(command["opcode"], command["target"], command["tag"], command["address"],
                              command["length"], status, data)
    masks = [(1 << 64) - 1]
    for n in range(0, len(mask), 2):
        low = 0xFFFFFFFF if mask[n] else 0
        high = (0xFFFFFFFF if mask[n + 1] else 0) if n + 1 < len(mask) else 0xFFFFFFFF
        masks.append((high << 32) | low)
    return words, masks


# EXPECTATIONS
VARIANTS = (2, None, 1, 4)


def solve(scenario):
    stream, running = m.deliver(scenario.data, scenario.microseconds, scenario.gaps, scenario.time_writes,
                                scenario.core_resets)
    captures = [m.Capture(stream, scenario.writes, rate, scenario.stalls, scenario.core_resets, scenario.gaps).run()
                for rate in VARIANTS]
    nominal = captures[0]
    signature = lambda c: [[(b.channel, b.trigger_time, b.start, b.samples, b.cut, b.code, b.uap, b.epoch)
                            for b in part] for part in c.closed]
    for other in captures[1:]:
        assert signature(other) == signature(nominal), f"{scenario.name}: records depend on demodulator speed"

    # A register write reaches the partition pins some cycles after its command, so records must not depend on
    # where within a microsecond of either side of its slot it lands.
    for shift in (-1, 1):
        moved = [((key[0] + shift,) + key[1:], target, address, value)
                 for key, target, address, value in scenario.writes]
        other = m.Capture(stream, moved, VARIANTS[0], scenario.stalls, scenario.core_resets, scenario.gaps).run()
        assert signature(other) == signature(nominal), f"{scenario.name}: records depend on when a write lands"

    latest = {}
    for capture in captures:
        for part in capture.closed:
            for b in part:
                key = (b.channel, b.trigger_time, b.epoch)
                latest[key] = max(latest.get(key, 0), b.finish)
    records = []
    for partition, part in enumerate(nominal.closed):
        for burst in part:
            if scenario.core_resets and any(burst.epoch == e and burst.finish + 60 >= reset[0]
                                            for e, reset in enumerate(scenario.core_resets)):
                assert latest[(burst.channel, burst.trigger_time, burst.epoch)] + 30 < scenario.core_resets[
                    burst.epoch][0], f"{scenario.name}: record of channel {burst.channel} meets a core reset"
            first = burst.close_key[0] + 1
            last = min(int(latest[(burst.channel, burst.trigger_time, burst.epoch)]) + 40, scenario.microseconds - 1)
            # Word 0 may leave the arbiter into the merger's pipeline while rec_ready is low, so every microsecond
            # from the close to the latest departure counts, stalled or not.
            outcomes = set()
            for us in range(first, last + 1):
                words, stale, result, t32 = m.burst_record(stream, burst, int(running[us]))
                outcomes.add((words[0], stale))
            assert len(outcomes) == 1, f"{scenario.name}: start time or stale flag of channel {burst.channel} " \
                                       f"depends on when the record leaves"
            records.append(dict(partition=partition, words=words, stale=stale, burst=burst, result=result,
                                finish=latest[(burst.channel, burst.trigger_time, burst.epoch)]))
    counters = []
    for partition in range(4):
        values = {}
        for name in nominal.counters[partition]:
            same = all(c.counters[partition][name] == nominal.counters[partition][name] for c in captures)
            values[name] = (nominal.counters[partition][name], same)
        counters.append(values)
    return stream, running, records, counters, captures


def build_expectations(scenario, records, counters):
    last_finish = max([r["finish"] for r in records], default=0)
    writes = sorted(scenario.writes, key=lambda w: w[0])
    responses = []
    for command in sorted(scenario.commands, key=lambda c: c["key"]):
        key = command["key"]
        registers = [m.partition_reset_registers() for _ in range(4)]
        epoch_start = max([r for r in scenario.core_resets if r <= key], default=None)

        # records since the last core reset
        epoch = sum(1 for r in scenario.core_resets if r <= key)
        sent = [r for r in records if r["burst"].epoch == epoch]
        for write_key, target, address, value in writes:
            if write_key >= key:
                break
            if epoch_start is not None and write_key < epoch_start:
                continue
            m.partition_write(registers[target], address, value)
        late = command["us"] > last_finish + 20
        assert late or not command["final"], f"{scenario.name}: counters read at {command['us']} us, before the " \
                                             f"last record can leave at {last_finish:.0f} us"

        def partition_value(target, address):
            counter_names = {0x10: "bursts", 0x11: "dropped", 0x12: "lost", 0x13: "expired", 0x14: "no_desc",
                             0x15: "free_pages", 0x16: "records", 0x19: "no_burst"}
            if address in counter_names:
                value, exact = counters[target][counter_names[address]]
                return value, exact and late
            if address in (0x17, 0x18):
                return 0, False
            return m.partition_read(registers[target], {}, address), True

        def top_value(address):
            if address == 0x00:
                return m.TOP_ID, True
            if address == 0x01:
                return 0, True
            if address in (0x02, 0x03):
                return 0, False
            if address == 0x04:
                return sum(1 for r in sent if r["stale"]), late
            if address == 0x05:
                return len(sent), late
            return 0, True

        words, masks = response_for(command, partition_value, top_value)
        responses.append((words, masks))
    return responses


def write_hex(path, values, width, note):
    digits = width // 4
    with open(path, "w") as handle:
        handle.write(f"// {note}\n")
        for value in values:
            handle.write(f"{value & ((1 << width) - 1):0{digits}x}\n")


def emit(scenario, records, responses, end_us, watchdog_us):
    folder = ROOT / "tests" / "cases" / scenario.name
    folder.mkdir(parents=True, exist_ok=True)
    note = f"generated by {COMMAND}, do not edit"
    waves = [m.beat_word(b) for wave in scenario.waves for b in wave]
    events = list(scenario.events)
    for index, command in enumerate(scenario.commands):
        events.append((command["us"], command["slot"], EVENT_COMMAND, index))
    events.append((end_us, 0, EVENT_END, 0))
    events.sort(key=lambda e: (e[0], e[1], e[2]))
    words = []
    for command in scenario.commands:
        command["offset"] = len(words)
        words += command["words"]
    event_words = []
    for us, slot, kind, argument in events:
        if kind == EVENT_COMMAND:
            command = scenario.commands[argument]
            argument = (command["offset"] << 13) | len(command["words"])
        event_words.append((kind << 60) | (us << 40) | (slot << 33) | argument)
    expect = []
    for record in records:
        words64 = record["words"]
        expect.append((0xE << 60) | (record["partition"] << 56) | (len(words64) << 44) | (record.get("flags", 0) << 40)
                      | record.get("close_us", 0))
        expect += words64
        expect += record.get("masks", [(1 << 64) - 1] * len(words64))
    for words64, masks in responses:
        expect.append((0xE << 60) | (4 << 56) | (len(words64) << 44))
        expect += words64
        expect += masks
    meta = [len(event_words), len(records) + len(responses), len(expect), watchdog_us, len(waves), len(words)]
    write_hex(folder / "waves.hex", waves or [0], 32, note)
    write_hex(folder / "events.hex", event_words, 64, note)
    write_hex(folder / "commands.hex", words or [0], 32, note)
    write_hex(folder / "expect.hex", expect, 64, note)
    write_hex(folder / "meta.hex", meta, 32, note)
    return dict(name=scenario.name, microseconds=end_us, records=len(records), responses=len(responses),
                beats=len(waves))


def finish(scenario, end_us, extra=None, amend=None):
    stream, running, records, counters, captures = solve(scenario)
    if extra:
        extra(records, counters, captures)
    responses = build_expectations(scenario, records, counters)
    expected = amend(records, responses) if amend else records
    last = max([r["finish"] for r in expected], default=0)
    watchdog = int(max(end_us, last) + 400)
    summary = emit(scenario, expected, responses, end_us, watchdog)
    summary["counters"] = [{k: v[0] for k, v in c.items()} for c in counters]
    return summary, records


# RUNS
def final_reads(scenario, us, partitions=range(4), tag_base=0x80):
    for p in partitions:
        scenario.command(us, 70, 2, p, tag_base + p, 0x10, length=7, final=True)
    scenario.command(us, 70, 2, 4, tag_base + 4, 0x01, length=5, final=True)


def smoke():
    s = Scenario("smoke", 700, 11)
    s.command(2, 70, 2, 4, 0x01, 0x00, length=1)
    s.configure(2)
    s.command(3, 10, 2, 2, 0x02, 0x00, length=9)
    s.command(3, 10, 2, 0, 0x03, 0x0A, length=1)
    s.command(3, 10, 2, 3, 0x04, 0x10, length=7)
    s.command(3, 10, 2, 1, 0x05, 0xFF, length=2)
    s.command(3, 10, 3, 1, 0x06, 0x00, length=1)
    s.command(3, 10, 1, 6, 0x07, 0x01, data=[0x5, 0x6])
    s.command(3, 10, 2, 0, 0x08, 0x00, length=0)
    s.command(3, 10, 2, 4, 0x09, 0x00, length=17)
    s.command(3, 10, 1, 0, 0x0A, 0x02, data=[0x3FF])
    s.command(3, 10, 2, 0, 0x0B, 0x02, length=2)
    s.command(3, 10, 1, 0, 0x0C, 0x02, data=[0x400])
    s.command(3, 10, 2, 4, 0x0D, 0x00, length=6)
    _, beats = s.packet(code=0, packet_type=0x4, seed=21, offset=-20e3, timing=0.1875)
    s.place(33, 60, beats)

    # Eight bursts of partition 0 overlap, so the last one to open takes descriptor 7. Its first 65 beats are
    # faint, which puts its energy rise on the beat of its sync hit, and it opens confirmed.
    for n in range(8):
        _, beats = s.packet(code=n % 2, packet_type=0x4, length=250, seed=n + 50, offset=(n - 4) * 4e3,
                            timing=0.0625 * n)
        if n == 7:
            beats = beats.copy()
            beats[:65] = np.round(beats[:65] * 0.2).astype(beats.dtype)
        s.place(2 * n, 40 + 20 * n, beats)
    final_reads(s, 540)

    def opens_on_hit(records, counters, captures):
        events = captures[0].events[14]
        opened = min(i for i, e in events.items() if e["opened"])
        hit = min(i for i, e in events.items() if e["hit"] is not None)
        assert opened == hit, f"smoke: channel 14 opens at beat {opened} and hits at {hit}"
        assert len({r["burst"].channel for r in records if r["partition"] == 0}) == 8, "smoke: a burst was not stored"

    return finish(s, 560, opens_on_hit)


def edr():
    s = Scenario("edr", 3080, 12)
    s.configure(2)

    # Both seeds are above 31, so their lower twins carry TYPE F and E and only the rate evidence picks them.
    # The long packets sit a sixteenth of a symbol off either side of a candidate, the most at which the 8DPSK
    # payload still decodes without error. A quarter symbol off, the steps across the symbol edges read as the
    # offset itself and pull the estimate, so only the short packet at a small offset is placed there.
    packet2, edr2 = s.packet(code=0, packet_type=0xE, length=EDR2_US, edr_rate=2, seed=41, offset=20e3,
                             timing=0.5625)
    packet3, edr3 = s.packet(code=1, packet_type=0xF, length=EDR3_US, edr_rate=3, seed=54, offset=-20e3,
                             timing=0.4375)
    alias, edr_alias = s.packet(code=0, packet_type=0x4, length=260, edr_rate=2, seed=45, offset=5e3, timing=0.25)
    s.place(12, 40, edr2)
    s.place(47, 45, edr3)
    s.place(70, 50, edr_alias)
    final_reads(s, 3060)

    def error_free(records, counters, captures):
        candidates = set()
        for channel, packet in ((12, packet2), (47, packet3), (70, alias)):
            result = next(r["result"] for r in records if r["burst"].channel == channel)
            header = result["header"]
            assert m.decode_errors(packet, result) == 0, f"edr: packet on channel {channel} has bit errors"
            assert (header["seed"], header["type"]) == (packet["seed"], packet["type"]), \
                f"edr: header of channel {channel} took seed {header['seed']}"
            candidates.add(result["candidate"])
        assert candidates == {0, 1, 2}, f"edr: phase candidates {sorted(candidates)} taken"

    return finish(s, 3080, error_free)


def ring():
    s = Scenario("ring", 560, 13)
    s.configure(2)
    for channel, start in ((78, 40), (60, 44)):
        _, beats = s.packet(code=channel % 2, packet_type=0x3, seed=channel % 32, offset=12e3, timing=0.125)
        beats = beats.copy()
        beats[:44] = np.round(beats[:44] * 0.2).astype(beats.dtype)
        s.place(channel, start, beats)
    for channel in (59, 61, 77, 79):
        faint = s.energy_only(300, amplitude=22)
        s.place(channel, 30 + channel % 7, faint)
    _, loud = s.packet(code=0, packet_type=0x4, seed=3)
    s.place(79, 380, loud[:150])

    # Each of these sync words is wrong in all eight bits of one byte, two more than the distance allows, and is
    # cut inside its header, so the bursts only expire.
    for group in range(8):
        wrong = 0xFF << (8 * group)
        _, beats = s.packet(code=0, packet_type=0x4, seed=group + 40, sync=SYNC0 ^ wrong, offset=(group - 4) * 3e3)
        s.place(group, 200 + 130 * (group // 4) + 5 * (group % 4), beats[:120])

    # The DPSK sync of this packet is wrong in its first and sixth steps, so no position or candidate matches and
    # the packet reads as basic rate.
    altered = m.DPSK_SYNC_RESET ^ 4 ^ (4 << 15)
    packet = m.build_packet(SYNC1, UAP1, 0x4, 260, s.rng, seed=47, edr_rate=2, dpsk_sync=altered)
    edr_like = m.transmit(packet, 4e3, 0.25, 100, 1.5, phase=s.rng.uniform(0, 2 * np.pi), rng=s.rng)
    s.place(12, 60, edr_like)
    final_reads(s, 480)
    return finish(s, 500)


def config():
    s = Scenario("config", 1500, 14)
    s.configure(2)
    _, a = s.packet(code=1, packet_type=0x4, seed=5)
    s.place(25, 40, a)
    s.control(30, 0, EVENT_STALL)
    _, b = s.packet(code=0, packet_type=0x3, seed=6, offset=-15e3)
    s.place(30, 300, b)
    new_cfg = UAP0 | (0x5E << 8) | (DISTANCE << 16) | (3 << 24)
    s.command(500, 50, 1, 1, 0x21, 0x08, data=[new_cfg, 0])
    s.command(600, 50, 1, 1, 0x22, 0x06, data=[SYNC2 & 0xFFFFFFFF])
    _, c = s.packet(code=1, packet_type=0x4, seed=7, uap=0x5E)
    s.place(35, 620, c)
    s.command(640, 50, 2, 1, 0x23, 0x04, length=5)
    s.control(700, 0, EVENT_UNSTALL)
    s.command(1000, 50, 1, 1, 0x24, 0x07, data=[SYNC2 >> 32, new_cfg, 0])
    _, d = s.packet(code=1, packet_type=0x4, seed=8, sync=SYNC2, uap=0x5E)
    s.place(38, 1020, d)
    _, e = s.packet(code=1, packet_type=0x4, seed=9, uap=0x5E)
    s.place(22, 1030, e)
    final_reads(s, 1440)
    return finish(s, 1460)


def reset_smp():
    s = Scenario("reset_smp", 1050, 15)
    s.configure(2)
    _, a = s.packet(code=0, packet_type=0x4, seed=10)
    s.place(5, 40, a)
    _, b = s.packet(code=1, packet_type=0x4, seed=11)
    s.place(45, 300, b)
    s.control(500, 30, EVENT_SMP_RESET)
    s.control(520, 60, EVENT_SMP_RELEASE)
    _, c = s.packet(code=0, packet_type=0x4, seed=12)
    s.place(10, 560, c)
    final_reads(s, 980)
    return finish(s, 1000)


def reset_core():
    s = Scenario("reset_core", 1120, 16)
    s.configure(2)
    _, a = s.packet(code=0, packet_type=0x4, seed=13)
    s.place(5, 40, a)
    _, b = s.packet(code=1, packet_type=0x4, seed=14)
    s.place(50, 450, b)
    s.control(600, 30, EVENT_CORE_RESET)
    s.control(620, 50, EVENT_CORE_RELEASE)
    s.configure(620, slot=50)
    _, c = s.packet(code=0, packet_type=0x4, seed=15)
    s.place(15, 660, c)
    final_reads(s, 1080)
    return finish(s, 1100)


def backpressure():
    s = Scenario("backpressure", 2150, 17)
    s.configure(2)
    s.command(20, 70, 1, 4, 0x30, 0x02, data=[0xFFFFFE00])
    s.control(60, 0, EVENT_STALL)
    for channel, start in ((3, 100), (27, 150), (44, 200), (66, 250), (8, 480), (50, 560)):
        _, beats = s.packet(code=channel % 2, packet_type=0x4, seed=channel)
        s.place(channel, start, beats)
    s.control(800, 0, EVENT_UNSTALL)

    # The burst on channel 30 is open across the time step, so its record is stale wherever it is stamped.
    s.control(1000, 0, EVENT_STALL)
    _, held = s.packet(code=0, packet_type=0x4, seed=30)
    s.place(30, 1250, held)
    s.command(1350, 40, 1, 4, 0x31, 0x03, data=[0x1])
    s.command(1350, 40, 1, 4, 0x32, 0x02, data=[0x80001000])
    s.control(1800, 0, EVENT_UNSTALL)
    _, after = s.packet(code=1, packet_type=0x4, seed=31)
    s.place(70, 1550, after)
    s.command(1970, 70, 2, 4, 0x33, 0x02, length=4, final=True)
    final_reads(s, 1970)
    return finish(s, 1990)


def overfill():
    s = Scenario("overfill", 3360, 18)
    s.configure(2)
    end = 30 + FIVE_SLOT_US
    for base in (0, 20):
        for channel, length, seed in ((2, FIVE_SLOT_US, 1), (6, FIVE_SLOT_US, 2), (11, THREE_SLOT_US, 3),
                                      (15, THREE_SLOT_US, 4)):
            _, beats = s.packet(code=channel % 2, packet_type=0xF if length == FIVE_SLOT_US else 0xB, length=length,
                                seed=seed + base)
            s.place(base + channel, end - length, beats)
        s.place(base + 18, 2590, s.energy_only(120))
    s.control(1000, 0, EVENT_STALL)
    s.control(3000, 0, EVENT_UNSTALL)
    final_reads(s, 3320)
    return finish(s, 3340)


def workload(length_us=8300, noise_seed=1, noise_bursts=320):
    s = Scenario("workload", length_us + 300, 19)
    s.configure(2)
    waves = dict(five=[], three=[], one=[], energy=[])
    packets = {}
    for n in range(8):
        packet, beats = s.packet(code=n % 2, packet_type=0xF, length=FIVE_SLOT_US, seed=n * 5 % 64,
                                 offset=(n - 4) * 8e3, timing=(0.0, 0.125, 0.25, 0.4)[n % 4])
        waves["five"].append(beats)
        packets[id(beats)] = (n % 2, packet)
    for n in range(4):
        packet, beats = s.packet(code=n % 2, packet_type=0xB, length=THREE_SLOT_US, seed=n * 7 + 1,
                                 offset=(n - 2) * 10e3, timing=0.1 + 0.1 * n)
        waves["three"].append(beats)
        packets[id(beats)] = (n % 2, packet)
    for n in range(6):
        packet, beats = s.packet(code=(n + 1) % 2, packet_type=0x4, length=ONE_SLOT_US, seed=n * 11 + 2,
                                 offset=(n - 3) * 9e3, timing=0.05 * n)
        waves["one"].append(beats)
        packets[id(beats)] = ((n + 1) % 2, packet)
    for n in range(6):
        waves["energy"].append(s.energy_only((90, 130, 160, 60, 200, 110)[n]))
    counter = dict(five=0, three=0, one=0, energy=0)

    def take(kind):
        wave = waves[kind][counter[kind] % len(waves[kind])]
        counter[kind] += 1
        return wave

    sent = []
    for p in range(4):
        peak = 3000 + 900 * p
        base = 20 * p
        plan = ((base + 1, "five", FIVE_SLOT_US, 3750), (base + 6, "five", FIVE_SLOT_US, 4375),
                (base + 11, "three", THREE_SLOT_US, 2500), (base + 16, "one", ONE_SLOT_US, 1250))
        for channel, kind, length, period in plan:
            start = peak - length
            while start - period >= 40:
                start -= period
            while start + length + 30 <= length_us:
                beats = take(kind)
                s.place(channel, start, beats)
                sent.append((channel, start, len(beats)) + packets[id(beats)])
                start += period
        for channel, offset in ((base + 3, 90), (base + 8, 60), (base + 13, 35)):
            s.place(channel, peak - offset, take("energy"))
        for start in range(200 + 37 * p, length_us - 300, 410):
            channel = base + (4, 9, 14, 19)[(start // 410) % 4]
            if channel == 79:
                channel = 78
            if abs(start - peak) > 500:
                s.place(channel, start, take("energy"))

    # Energy without an access code on the channels that carry neither packets nor the bursts above: bursts of
    # 20 to 170 us at random times, at least 10 us apart on one channel.
    spread = np.random.default_rng(noise_seed)
    pool = [s.energy_only(length) for length in range(20, 171, 15)]
    quiet = [c for c in range(79) if c % 20 in (0, 2, 5, 7, 10, 12, 15, 17, 18)]
    placed = 0
    while placed < noise_bursts:
        channel = int(spread.choice(quiet))
        beats = pool[int(spread.integers(len(pool)))]
        start = int(spread.integers(40, length_us - 200))
        if np.any(s.data[channel, start - 10:start + len(beats) + 10]):
            continue
        s.place(channel, start, beats)
        placed += 1

    for p in range(4):
        s.command(length_us + 20, 70, 2, p, FIGURE_TAG + p, 0x11, length=8, final=True)
    final_reads(s, length_us + 20)
    read_counters(s, length_us + 20, range(4))

    hits = {}

    def hit_times(records, counters, captures):
        capture = captures[0]
        for channel, start, length, *_ in sent:
            air = capture.stream[channel][0]
            hits[channel, start] = min(int(air[i]) for i, e in capture.events[channel].items()
                                       if e["hit"] is not None and start <= air[i] < start + length)

    def every_packet(records, responses):
        # A packet that the model does not store is held to the air, with the start that its hit gives.
        stored = {(r["burst"].channel, r["words"][0] & ((1 << 48) - 1)) for r in records}
        expected = list(records)
        for channel, start, length, code, packet in sent:
            origin = hits[channel, start] - m.SYNC_END_BEATS
            if (channel, origin) in stored:
                continue
            print(f"    workload: the model stores no record of the packet on channel {channel} at {start} us")
            expected.append(truth_record(channel // 20, channel, code, packet, start + length + 460, start=origin))

        # BURSTS, LOST, FREE_PAGES, RECORDS and NO_BURST by the rule. DROPPED, EXPIRED and NO_DESC count noise
        # bursts, which the rule does not fix.
        for p in range(4):
            count = sum(1 for channel, *_ in sent if channel // 20 == p)
            for register in range(0x10, 0x1A):
                register_field(responses, LOSS_TAG + p, register)
            for register in (0x11, 0x13, 0x14):
                register_field(responses, 0x80 + p, register)
                register_field(responses, FIGURE_TAG + p, register)
            for register, value in ((0x10, count), (0x12, 0), (0x15, m.PAGES), (0x16, count), (0x19, 0)):
                register_field(responses, LOSS_TAG + p, register, value)
                if register < 0x17:
                    register_field(responses, 0x80 + p, register, value)
                if 0x10 < register < 0x19:
                    register_field(responses, FIGURE_TAG + p, register, value)
        register_field(responses, 0x84, 0x05, len(sent))
        return expected

    return finish(s, length_us + 40, hit_times, every_packet)


def directed():
    s = Scenario("directed", 1000, 20)
    s.configure(2)

    # Seven sync bits are wrong, one of them bit 53, so the burst on channel 65 opens but never confirms.
    wrong = sum(1 << b for b in (10, 20, 30, 40, 45, 53, 60))
    _, near = s.packet(code=0, packet_type=0x4, seed=7, sync=SYNC0 ^ wrong, offset=10e3, timing=0.125)
    s.place(65, 40, near)

    # The DPSK sync of this packet differs from the register in step 3 and starts a symbol early, so every
    # candidate misses one step at t = 126. That step also disturbs the sync tone, which still picks the midpoint.
    rng = np.random.default_rng(3)
    altered = m.DPSK_SYNC_RESET ^ (5 << 9)
    packet = m.build_packet(SYNC0, UAP0, 0x4, 300, rng, seed=45, edr_rate=2, dpsk_sync=altered)
    packet["gfsk_bits"] = packet["gfsk_bits"][:-1]
    early = m.transmit(packet, 0.0, 0.309375, 100, 1.5, phase=rng.uniform(0, 2 * np.pi), rng=rng)
    s.place(72, 60, early)

    # The tail is an unmodulated tone near the offset that the header gives the estimator, so its pass-2 steps
    # lie within noise of zero and a small ramp error flips symbols.
    s.place(58, 60, s.header_then_tone(10e3, -7111, 250))

    # A packet cut off after its sync word gives a record shorter than the estimator window.
    _, whole = s.packet(code=0, packet_type=0x4, seed=56, offset=-12e3, timing=0.125)
    s.place(56, 700, whole[:110])

    # pre-trigger copies queued together
    for channel in (1, 4, 7, 10):
        _, beats = s.packet(code=channel % 2, packet_type=0x4, seed=channel + 32, offset=-8e3, timing=0.25)
        s.place(channel, 120, beats)

    # ten descriptors open at once
    clusters = ((range(40, 50), 100), ((60, 61, 62, 63, 64, 66, 67, 68, 69, 70), 180))
    for channels, first in clusters:
        for n, channel in enumerate(channels):
            _, beats = s.packet(code=n % 2, packet_type=0x4, seed=channel % 64, offset=(n - 5) * 4e3,
                                timing=0.0625 * n)
            s.place(channel, first + 20 * n, beats)

    # record held behind rec_ready
    s.control(30, 0, EVENT_STALL)
    _, held = s.packet(code=1, packet_type=0x4, length=620, seed=25, offset=6e3, timing=0.375)
    s.place(25, 50, held)
    s.control(760, 0, EVENT_UNSTALL)

    final_reads(s, 960)

    def taken_as_planned(records, counters, captures):
        assert not any(r["burst"].channel == 65 for r in records), "directed: channel 65 confirmed"
        result = next(r["result"] for r in records if r["burst"].channel == 72)
        assert (result["reference"], result["candidate"]) == (126, 1), \
            f"directed: EDR sync taken at {result['reference']} with candidate {result['candidate']}"

    return finish(s, 980, taken_as_planned)


# REVIEW CASES
# Records of these runs are checked against the transmitted packet where the model may share a fault of the design.
LOOSE = 0x8
COUNTED = 0x4
LOSS_TAG = 0x90


def truth_record(partition, channel, code, packet, finish, cut=False, symbols=None, start=None, fields=False):
    """fields: the seed and header fields are held to the packet's own, which the header check must pick."""
    edr = packet["edr_rate"] != 0
    rate = (0, 0, 1, 2)[packet["edr_rate"]]
    # The last symbol's closing sample can fall after the end of the waveform, so it is left out.
    sent = packet["gfsk_bits"][4:]
    count = len(sent) - 1 if symbols is None else min(symbols, len(sent) - 1)
    if edr:
        count = m.GFSK_SYMBOLS_EDR
    raw = m.bits_to_int([sent[68 + 3 * n] for n in range(18)])
    words = [(1 << 60) | (channel << 53) | (code << 52) | (int(edr) << 51) | (int(cut) << 50) | (1 << 48),
             (packet["uap"] << 56) | (rate << 30) | raw, 0]
    masks = [0xFFFF << 48, (0xFF << 56) | (3 << 30) | 0x3FFFF, 0]
    if fields:
        picked = m.header_check(sent[68:68 + m.HEADER_SYMBOLS], packet["uap"], rate)
        assert picked["seed"] == packet["seed"], f"channel {channel}: seed {picked['seed']} passes ahead of its own"
        words[1] |= (packet["seed"] << 50) | (packet["type"] << 46) | (packet["lt_addr"] << 43) \
            | (packet["flow"] << 42) | (packet["arqn"] << 41) | (packet["seqn"] << 40) | (packet["hec"] << 32)
        masks[1] |= 0xFFFFFF << 32
    if start is not None:
        words[0] |= start
        masks[0] |= (1 << 48) - 1
    if edr:
        words[1] |= m.GFSK_SYMBOLS_EDR << 18
        masks[1] |= 0xFFF << 18

    # GFSK symbols from the sync word on
    for base in range(0, count, 64):
        chunk = sent[base:min(base + 64, count)]
        words.append(m.bits_to_int(chunk))
        masks.append((1 << len(chunk)) - 1)

    # payload fields, first bit on air in bit 0
    if edr:
        width = 2 if rate == 1 else 3
        payload = packet["payload_bits"]
        fields = [m.bits_to_int(payload[n:n + width]) for n in range(0, len(payload), width)]
        for base in range(0, len(fields), 21):
            chunk = fields[base:base + 21]
            words.append(sum(field << (3 * s) for s, field in enumerate(chunk)))
            masks.append((1 << (3 * len(chunk))) - 1)
    return dict(partition=partition, words=words, masks=masks, flags=LOOSE, finish=finish)


def register_field(responses, tag, register, value=None):
    """Expects one register of the read with this tag to hold value; None leaves it unchecked."""
    for words, masks in responses:
        if (words[0] >> 44) & 0xFF != tag:
            continue
        n = (register - ((words[0] >> 36) & 0xFF)) & 0xFF
        index = 1 + n // 2
        field = 0xFFFFFFFF << (32 * (n % 2))
        masks[index] &= ~field
        if value is not None:
            words[index] = (words[index] & ~field) | (value << (32 * (n % 2)))
            masks[index] |= field
        return
    raise KeyError(f"no read with tag {tag:02x}")


def model_errors(name, records, sent):
    """Prints the model's bit errors on each packet that the run checks against the air."""
    for channel, packet in sent:
        result = next((r["result"] for r in records if r["burst"].channel == channel), None)
        errors = "no record" if result is None else f"{m.decode_errors(packet, result)} bit errors"
        print(f"    {name}: model on channel {channel}: {errors}")


def header_from_air(name, sent):
    """Amend that expects every packet of (channel, code, packet, last beat) with its header fields as sent."""
    def from_air(records, responses):
        model_errors(name, records, [(c, p) for c, _, p, _ in sent])
        return [truth_record(c // 20, c, code, p, end + 60, fields=True) for c, code, p, end in sent]
    return from_air


def case_merge():
    s = Scenario("case_merge", 3320, 31)
    s.configure(2)

    # Bursts of a row close in the same microsecond, two partitions first, then all four.
    rows = (((5, 0, 3), (25, 0, 4)), ((9, 1, 5), (29, 1, 6), (45, 1, 7), (65, 1, 8)))
    for start, row in zip((40, 190), rows):
        for channel, code, seed in row:
            _, beats = s.packet(code=code, packet_type=0xF, length=FIVE_SLOT_US, seed=seed,
                                offset=(channel % 7 - 3) * 5e3, timing=0.125)
            s.place(channel, start, beats)
    for p in range(4):
        s.command(3280, 70, 2, p, FIGURE_TAG + p, 0x11, length=8, final=True)
    final_reads(s, 3280)

    def closing_times(records, responses):
        for row in rows:
            closes = {r["burst"].close_key[0] for r in records if r["burst"].channel in [c[0] for c in row]}
            assert len(closes) == 1, f"case_merge: bursts of a row close at {sorted(closes)}"
        for record in records:
            record["close_us"] = record["burst"].close_key[0]
        return records

    return finish(s, 3300, amend=closing_times)


def case_timing():
    s = Scenario("case_timing", 560, 32)
    s.configure(2)

    # Timing 0 puts the symbol edges in the middle of the b-phase steps, timing 0.5 in those of the a phase.
    sent = []
    channels = iter((2, 7, 12, 22, 27, 32, 42, 47, 62, 67))
    for timing in (0.0, 0.5):
        for offset in (-40e3, -20e3, 0.0, 20e3, 40e3):
            channel = next(channels)
            code = len(sent) % 2
            packet, beats = s.packet(code=code, packet_type=0x4, seed=len(sent) + 3, offset=offset, timing=timing)
            s.place(channel, 40 + 6 * len(sent), beats)
            sent.append((channel, code, packet, 40 + 6 * len(sent) + len(beats)))
    final_reads(s, 520)

    def from_air(records, responses):
        model_errors("case_timing", records, [(c, p) for c, _, p, _ in sent])
        for p in range(4):
            count = sum(1 for channel, *_ in sent if channel // 20 == p)
            for register, value in ((0x10, count), (0x11, 0), (0x12, 0), (0x13, 0), (0x14, 0), (0x16, count)):
                register_field(responses, 0x80 + p, register, value)
        register_field(responses, 0x84, 0x05, len(sent))
        return [truth_record(c // 20, c, code, p, end + 60) for c, code, p, end in sent]

    return finish(s, 540, amend=from_air)


def case_noise():
    s = Scenario("case_noise", 1600, 33)
    s.configure(2)

    # Partition 0: four energy-only bursts are unconfirmed when the packet opens, and it takes a free descriptor.
    for n, channel in enumerate((2, 6, 10, 14)):
        s.place(channel, 40 + 20 * n, s.energy_only(140))
    wanted0, beats = s.packet(code=0, packet_type=0x4, seed=12, offset=5e3, timing=0.3)
    s.place(17, 120, beats)

    # Partition 1: eight confirmed bursts use the last free page as the packet opens, and each needs a new page
    # every 64 us. Their packets end 10 us later, so only unconfirmed bursts are taken back.
    opens = 1068
    for n in range(8):
        start = 40 + 24 * n
        _, beats = s.packet(code=n % 2, packet_type=0xB, length=opens + 10 - start, seed=n + 1,
                            offset=(n - 4) * 5e3, timing=0.125)
        s.place(20 + 2 * n, start, beats)
    for channel, lead in ((37, 50), (35, 30)):
        s.place(channel, opens - lead, s.energy_only(140))
    wanted1, beats = s.packet(code=0, packet_type=0x4, seed=5, offset=5e3, timing=0.3)
    s.place(39, opens, beats)

    # Partition 2: twelve energy-only bursts hold every descriptor, and a thirteenth opens while the oldest is at
    # burst beat 84, short of 96, so it finds no descriptor.
    for n in range(13):
        s.place(40 + n, 40 + 5 * n if n < 12 else 100, s.energy_only(140))
    final_reads(s, 1560)

    # The bench takes a missing packet as counted when LOST or NO_BURST of its partition has risen.
    for p in (0, 1, 2):
        s.command(1560, 70, 2, p, LOSS_TAG + p, 0x10, length=10, final=True)

    # BURSTS, DROPPED, LOST, EXPIRED, NO_DESC, RECORDS and NO_BURST
    names = ("bursts", "dropped", "lost", "expired", "no_desc", "records", "no_burst")
    registers = (0x10, 0x11, 0x12, 0x13, 0x14, 0x16, 0x19)
    totals = {0: (1, 0, 0, 4, 0, 1, 0), 1: (8, 3, 0, 0, 0, 8, 1), 2: (0, 0, 0, 12, 1, 0, 0)}

    def as_planned(records, counters, captures):
        for p, values in totals.items():
            model = tuple(counters[p][name][0] for name in names)
            assert model == values, f"case_noise: partition {p} counts {model} in the model, {values} planned"
            assert all(counters[p][name][1] for name in names), f"case_noise: partition {p} counts vary"

    def from_air(records, responses):
        model_errors("case_noise", records, ((17, wanted0), (39, wanted1)))
        for p, values in totals.items():
            for register in range(0x10, 0x1A):
                register_field(responses, LOSS_TAG + p, register)
            for register, value in zip(registers, values):
                register_field(responses, LOSS_TAG + p, register, value)
                if register < 0x17:
                    register_field(responses, 0x80 + p, register, value)
        register_field(responses, 0x84, 0x05, 9)

        # The packet behind the noise bursts is held to its start time. The one behind the empty free list may
        # stay missing, since LOST and NO_BURST of partition 1 are read back.
        model = next(r for r in records if r["burst"].channel == 17)
        start = model["words"][0] & ((1 << 48) - 1)
        kept = truth_record(0, 17, 0, wanted0, 120 + 460, start=start)
        lost = truth_record(1, 39, 0, wanted1, opens + 460)
        lost["flags"] |= COUNTED
        return [r for r in records if r["burst"].channel not in (17, 39)] + [kept, lost]

    return finish(s, 1580, as_planned, from_air)


def step_errors(packet, rng, degrees):
    """A copy of an EDR packet whose payload steps carry random phase errors of up to the given size."""
    steps = [float(q) for q in packet["dpsk_steps"]]
    for n in range(10, len(steps) - 2):
        steps[n] += rng.uniform(-degrees, degrees) / 45.0
    return dict(packet, dpsk_steps=steps)


def case_dqpsk():
    s = Scenario("case_dqpsk", 560, 34)
    s.configure(2)

    # Each payload step is off by up to 25 degrees, within the 45 degrees of a pi/4-DQPSK decision. The samples sit
    # at symbol centres, because a phase taken between two samples adds an error of its own.
    sent = []
    for n, (channel, timing, offset) in enumerate(((4, 0.0, 0.0), (24, 0.5, 0.0), (44, 0.0, 5e3), (64, 0.5, 5e3),
                                                   (9, 0.0, -5e3), (29, 0.5, -5e3))):
        packet = m.build_packet(SYNC0, UAP0, 0x4, ONE_SLOT_US, s.rng, seed=9 + 11 * n, edr_rate=2)
        beats = m.transmit(step_errors(packet, s.rng, 25.0), offset, timing, 100, 1.5,
                           phase=s.rng.uniform(0, 2 * np.pi), rng=s.rng)
        s.place(channel, 40 + 8 * n, beats)
        sent.append((channel, packet, 40 + 8 * n + len(beats)))
    final_reads(s, 520)

    def from_air(records, responses):
        model_errors("case_dqpsk", records, [(c, p) for c, p, _ in sent])
        return [truth_record(c // 20, c, 0, p, end + 60) for c, p, end in sent]

    return finish(s, 540, amend=from_air)


def case_gap():
    s = Scenario("case_gap", 3120, 35)
    s.configure(2)
    packet, beats = s.packet(code=0, packet_type=0xF, length=FIVE_SLOT_US, seed=17, offset=8e3, timing=0.125)
    s.place(12, 40, beats)

    # The sample domain alone is reset for 100 us while the five-slot packet is on air.
    s.control(1000, 30, EVENT_SMP_RESET)
    s.control(1100, 30, EVENT_SMP_RELEASE)
    after, later = s.packet(code=1, packet_type=0x4, seed=18, offset=-6e3, timing=0.25)
    s.place(50, 1200, later)
    final_reads(s, 3080)

    def from_air(records, responses):
        model_errors("case_gap", records, ((12, packet), (50, after)))
        burst = next(r for r in records if r["burst"].channel == 12)
        start = burst["words"][0] & ((1 << 48) - 1)
        before = 1000 - 40 - 5
        register_field(responses, 0x80, 0x16)
        register_field(responses, 0x84, 0x05)
        cut = truth_record(0, 12, 0, packet, burst["finish"], cut=True, symbols=before, start=start)
        return [cut, truth_record(2, 50, 1, after, 1200 + 460)]

    return finish(s, 3100, amend=from_air)


def case_quarter():
    s = Scenario("case_quarter", 3120, 36)
    s.configure(2)
    packet, beats = s.packet(code=0, packet_type=0xE, length=EDR2_US, edr_rate=2, seed=41, offset=20e3, timing=0.25)
    s.place(33, 40, beats)
    final_reads(s, 3080)

    def from_air(records, responses):
        model_errors("case_quarter", records, ((33, packet),))
        return [truth_record(1, 33, 0, packet, 40 + len(beats) + 60)]

    return finish(s, 3100, amend=from_air)


RUNS = dict(smoke=smoke, edr=edr, ring=ring, config=config, reset_smp=reset_smp, reset_core=reset_core,
            backpressure=backpressure, overfill=overfill, workload=workload, directed=directed,
            case_merge=case_merge, case_timing=case_timing, case_noise=case_noise, case_dqpsk=case_dqpsk,
            case_gap=case_gap, case_quarter=case_quarter)


# GIVE-WAY CASES
# Each case builds the moment at which a burst must give way, and the model's trace shows that it came out as planned.
COUNTER_NAMES = ("bursts", "dropped", "lost", "expired", "no_desc", "records", "no_burst")
COUNTER_REGISTERS = (0x10, 0x11, 0x12, 0x13, 0x14, 0x16, 0x19)


def planned_counters(name, counters, totals):
    for p, values in totals.items():
        model = tuple(counters[p][key][0] for key in COUNTER_NAMES)
        assert model == values, f"{name}: partition {p} counts {model} in the model, {values} planned"
        assert all(counters[p][key][1] for key in COUNTER_NAMES), f"{name}: partition {p} counts vary"


def read_counters(scenario, us, partitions):
    for p in partitions:
        scenario.command(us, 70, 2, p, LOSS_TAG + p, 0x10, length=10, final=True)


def expect_counters(responses, totals):
    for p, values in totals.items():
        for register in range(0x10, 0x1A):
            register_field(responses, LOSS_TAG + p, register)
        for register, value in zip(COUNTER_REGISTERS, values):
            register_field(responses, LOSS_TAG + p, register, value)


def only_entry(name, trace):
    assert len(trace) == 1, f"{name}: {len(trace)} requests found no room, one planned"
    return trace[0]


def case_carry():
    s = Scenario("case_carry", 3000, 37)
    s.configure(2)

    # Partition 0 carries the sustained workload: five-slot packets on 4 and 9, a three-slot on 13 that ends
    # before the gap, energy without an access code on 1, 2, 3, 5, 6, 7, 8 and 10.
    sent = []
    for channel, start, seed in ((4, 40, 22), (9, 70, 23)):
        packet, beats = s.packet(code=channel % 2, packet_type=0xF, length=FIVE_SLOT_US, seed=seed,
                                 offset=(channel - 6) * 4e3, timing=0.25)
        s.place(channel, start, beats)
        sent.append((channel, packet, start))
    three, beats = s.packet(code=1, packet_type=0xB, length=THREE_SLOT_US, seed=24, offset=-7e3, timing=0.375)
    s.place(13, 40, beats)
    s.place(1, 1740, s.energy_only(240))
    s.place(2, 1760, s.energy_only(200))

    # A 10 us sample reset while 1 to 10 are on air. Round 0 after the marker is microsecond 1811, and the one-slot
    # packet on 17 starts its preamble in round 10, so eleven channels open in round 24 with ten of them carried
    # over. With the two cut five-slot jobs they hold every descriptor when 17 opens.
    reset = 1800
    s.control(reset, 30, EVENT_SMP_RESET)
    s.control(reset + 10, 30, EVENT_SMP_RELEASE)
    marker = reset + 11
    wanted, beats = s.packet(code=0, packet_type=0x4, seed=25, offset=6e3, timing=0.125)
    s.place(17, marker + 10, beats)
    for n, channel in enumerate((3, 5, 6, 7, 8, 10)):
        s.place(channel, 1742 + 3 * n, s.energy_only(220))
    final_reads(s, 2960)
    read_counters(s, 2960, (0,))

    # Four confirmed bursts. Eighteen expire: the eight energy-only bursts stopped by the marker, the carried-over
    # burst of 1 as it gives way to 17, and the other nine carried-over bursts at burst beat 124.
    totals = {0: (4, 0, 0, 18, 0, 4, 0)}

    def as_planned(records, counters, captures):
        planned_counters("case_carry", counters, totals)
        capture = captures[0]
        carried = sorted(c for c in (1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 13, 17)
                         if any(e["opened"] and e["carried"] for e in capture.events[c].values()))
        assert carried == [1, 2, 3, 4, 5, 6, 7, 8, 9, 10], f"case_carry: channels {carried} open carried over"
        entry = only_entry("case_carry", capture.trace[0])
        assert entry["kind"] == "open" and entry["channel"] == 17 and entry["key"][0] == marker + 24, \
            f"case_carry: {entry['kind']} of channel {entry['channel']} at {entry['key'][0]} found no room"
        assert entry["descriptors"] == 12, f"case_carry: 17 opens with {entry['descriptors']} descriptors used"
        assert entry["outcome"] == ("expired", 1), f"case_carry: 17 opens with {entry['outcome']}"

    def from_air(records, responses):
        model_errors("case_carry", records, [(c, p) for c, p, _ in sent] + [(13, three), (17, wanted)])
        expect_counters(responses, totals)
        expected = []
        for channel, packet, start in sent:
            burst = next(r for r in records if r["burst"].channel == channel)
            origin = burst["words"][0] & ((1 << 48) - 1)
            expected.append(truth_record(0, channel, channel % 2, packet, burst["finish"], cut=True,
                                         symbols=reset - start - 5, start=origin))
        for channel, code, packet in ((13, 1, three), (17, 0, wanted)):
            burst = next(r for r in records if r["burst"].channel == channel)
            origin = burst["words"][0] & ((1 << 48) - 1)
            expected.append(truth_record(0, channel, code, packet, burst["finish"], start=origin))
        return expected

    return finish(s, 2980, as_planned, from_air)


def case_shortage():
    s = Scenario("case_shortage", 3340, 38)
    s.configure(2)

    # Partitions 0 and 1 fill all 128 pages. Confirmed five-slot bursts A and B hold 45 each, the three-slot
    # C waits in the demodulator behind rec_ready with 26, the one-slot E queues behind it with 7, and the
    # energy-only N1 and N2 and the one-slot D hold 2, 2 and 1, D being the last to open. In partition 0 A asks
    # for its 46th page at 2902 us, when N1 has stored burst beats 0 to 104, N2 0 to 80 and D 0 to 40. In
    # partition 1 D asks for its second page at 2903 us, with N1 and N2 at the same beats.
    sent = []
    channels = dict(A=1, B=6, N1=3, C=11, N2=8, E=16, D=18)
    starts = {0: dict(A=40, B=70, C=960, E=2420, N1=2816, N2=2840, D=2880),
              1: dict(A=52, B=72, C=962, E=2422, N1=2818, N2=2842, D=2858)}
    waves = dict(A=(0, 0xF, FIVE_SLOT_US, -9e3, 0.125), B=(1, 0xF, FIVE_SLOT_US, 7e3, 0.25),
                 C=(0, 0xB, THREE_SLOT_US, 4e3, 0.375), E=(1, 0x4, ONE_SLOT_US, -5e3, 0.0625),
                 D=(0, 0x4, ONE_SLOT_US, 3e3, 0.3))
    for p, start in starts.items():
        for n, (name, (code, packet_type, length, offset, timing)) in enumerate(waves.items()):
            packet, beats = s.packet(code=code, packet_type=packet_type, length=length, seed=40 + 5 * p + n,
                                     offset=offset, timing=timing)
            s.place(20 * p + channels[name], start[name], beats)
            if name == "D":
                sent.append((20 * p + channels[name], code, packet))
        for name in ("N1", "N2"):
            s.place(20 * p + channels[name], start[name], s.energy_only(170))
    s.control(1000, 0, EVENT_STALL)
    s.control(2910, 0, EVENT_UNSTALL)

    # Partition 2 runs out of descriptors at 340 us: nine confirmed one-slot bursts and three energy-only ones,
    # of which the one on 50 has stored burst beats 0 to 110, 52 0 to 70 and 54 0 to 50, when a packet opens on 57.
    for n in range(9):
        _, beats = s.packet(code=n % 2, packet_type=0x4, seed=50 + n, offset=(n - 4) * 4e3, timing=0.0625 * n)
        s.place(40 + n, 40 + 20 * n, beats)
    for channel, start in ((50, 249), (52, 289), (54, 309)):
        s.place(channel, start, s.energy_only(150))
    late, beats = s.packet(code=1, packet_type=0x4, seed=59, offset=2e3, timing=0.2)
    s.place(57, 334, beats)
    sent.append((57, 1, late))

    # Every page is held when the map is read in the stall.
    s.command(2892, 70, 2, 1, 0xA1, 0x15, length=1)
    s.command(2896, 70, 2, 0, 0xA0, 0x15, length=1)
    final_reads(s, 3310)
    read_counters(s, 3310, (0, 1, 2))

    # BURSTS A, B, C, E and D; EXPIRED N1 giving way and N2 at burst beat 124. Partition 2 has ten confirmed
    # bursts and three expired ones.
    totals = {0: (5, 0, 0, 2, 0, 5, 0), 1: (5, 0, 0, 2, 0, 5, 0), 2: (10, 0, 0, 3, 0, 10, 0)}

    def held(name, entry, p, stored, pages, spent=False):
        burst = entry["bursts"][20 * p + channels[name]]
        got = (burst["stored"], burst["pages"], burst["confirmed"], burst["spent"])
        want = (stored, pages, name in ("A", "B"), spent)
        assert got == want, f"case_shortage: {name} of partition {p} has (stored, pages, confirmed, spent) {got}"

    def as_planned(records, counters, captures):
        planned_counters("case_shortage", counters, totals)
        trace = captures[0].trace
        for p, asker, stored in ((0, "A", 2880), (1, "D", 64)):
            entry = only_entry("case_shortage", trace[p])
            assert (entry["kind"], entry["channel"], entry["free_pages"]) == ("page", 20 * p + channels[asker], 0), \
                f"case_shortage: {entry['kind']} of channel {entry['channel']} in partition {p} found no room"
            assert entry["bursts"][entry["channel"]]["stored"] == stored, f"case_shortage: {asker} asks late"
            assert entry["outcome"] == ("expired", 20 * p + channels["N1"]), f"case_shortage: {entry['outcome']}"
            held("A", entry, p, 2880 if p == 0 else 2870, 45)
            held("B", entry, p, 2850 if p == 0 else 2851, 45)
            held("N1", entry, p, 105, 2, spent=True)
            held("N2", entry, p, 81, 2)
            held("D", entry, p, 41 if p == 0 else 64, 1)
            demodulated = entry["closed"][20 * p + channels["C"]]
            queued = entry["closed"][20 * p + channels["E"]]
            now = entry["key"][0]
            assert demodulated["pages"] == 26 and demodulated["begin"] <= now < demodulated["finish"], \
                f"case_shortage: C of partition {p} is not in the demodulator with 26 pages"
            assert queued["pages"] == 7 and queued["close"] <= now < queued["begin"], \
                f"case_shortage: E of partition {p} is not queued with 7 pages"
        entry = only_entry("case_shortage", trace[2])
        assert (entry["kind"], entry["channel"], entry["descriptors"]) == ("open", 57, 12), \
            f"case_shortage: {entry['kind']} of channel {entry['channel']} found {entry['descriptors']} descriptors"
        assert entry["outcome"] == ("expired", 50), f"case_shortage: 57 opens with {entry['outcome']}"
        confirmed = sorted(c for c, b in entry["bursts"].items() if b["confirmed"])
        noise = {c: b["stored"] for c, b in entry["bursts"].items() if not b["confirmed"]}
        assert confirmed == list(range(40, 49)) and noise == {50: 111, 52: 71, 54: 51}, \
            f"case_shortage: partition 2 holds confirmed bursts on {confirmed} and noise bursts {noise}"

    def from_air(records, responses):
        model_errors("case_shortage", records, [(c, p) for c, _, p in sent])
        expect_counters(responses, totals)
        register_field(responses, 0xA0, 0x15, 0)
        register_field(responses, 0xA1, 0x15, 0)
        expected = [r for r in records if r["burst"].channel not in [c for c, _, _ in sent]]
        for channel, code, packet in sent:
            burst = next(r for r in records if r["burst"].channel == channel)
            origin = burst["words"][0] & ((1 << 48) - 1)
            expected.append(truth_record(channel // 20, channel, code, packet, burst["finish"], start=origin))
        return expected

    return finish(s, 3330, as_planned, from_air)


RUNS.update(case_carry=case_carry, case_shortage=case_shortage)


# CASES FOR MUTANT SURVIVORS
# Records are checked against the model, and each case builder holds the model to the decisions it relies on.
ALTERNATING = 0xAAAAAAAAAAAAAAAA
EVENT_CORE_PULSE = 10


def core_pulse(scenario, us, slot, widths=None):
    """A core reset of 2 ns, released through the synchronizer alone. With widths (shortest, longest) in ps, the
    bench waits from the slot for the clock phase that gives such a pulse from 0.2 ns after a clk_smp edge to
    0.3 ns before a clk_core edge, which it finds within 72 slots."""
    argument = 0 if widths is None else widths[0] | widths[1] << 11
    scenario.events.append((us, slot, EVENT_CORE_PULSE, argument))
    key = (us, max(0, slot - 6))
    scenario.core_resets.append(key)
    scenario.gaps.append((key, (us + 1, 0)))


def constant(beat, count):
    """The same beat for count microseconds, an unmodulated carrier of fixed phase."""
    return np.tile(np.array([beat], np.int16), (count, 1))


def decisions(beats, phase):
    """The front end's decisions on one channel's beats at sample phase 0 (a) or 1 (b)."""
    out = []
    previous = (0, 0)
    for beat in beats:
        i, q = int(beat[2 * phase]), int(beat[2 * phase + 1])
        out.append(int(previous[0] * q - previous[1] * i > 0))
        previous = (i, q)
    return out


def distance_at(bits, end, code):
    """Hamming distance of the 64 decisions up to and including index end from the code."""
    return sum(bits[end - 63 + n] != (code >> n) & 1 for n in range(64))


def offset_distances(bits, code):
    return {o: sum(o + n >= len(bits) or bits[o + n] != (code >> n) & 1 for n in range(64)) for o in range(2, 7)}


def opening_on_hit(scenario, code, seed, offset, lead=0):
    """A packet whose first beats are faint enough that its energy rises lead beats before its sync hit, and the
    hit's index."""
    registers = m.partition_reset_registers()
    cfg = UAP0 | (UAP1 << 8) | (DISTANCE << 16) | (3 << 24)
    for address, value in zip(range(1, 10), [1, 0x400, 8, SYNC0 & 0xFFFFFFFF, SYNC0 >> 32, SYNC1 & 0xFFFFFFFF,
                                               SYNC1 >> 32, cfg, 0]):
        m.partition_write(registers, address, value)
    config = m.front_config(registers)
    _, beats = scenario.packet(code=code, packet_type=0x4, length=200, seed=seed, offset=offset, timing=0.125)
    for scale, faint in ((scale, faint) for scale in (0.2, 0.25, 0.15, 0.3) for faint in range(72, 20, -1)):
        shaped = beats.copy()
        shaped[:faint] = np.round(shaped[:faint] * scale).astype(shaped.dtype)
        state = m.ChannelState()
        opened = hit = None
        for index, beat in enumerate(shaped):
            rose, _, code_hit = m.front_beat(state, beat, config)
            if rose and opened is None:
                opened = index
            if code_hit is not None and hit is None:
                hit = index
        if opened is not None and hit is not None and opened == hit - lead:
            return shaped, hit
    raise AssertionError(f"no packet of seed {seed} opens {lead} beats before its hit")


def case_margin():
    s = Scenario("case_margin", 720, 37)
    cfg = UAP0 | (UAP1 << 8) | (1 << 16) | (3 << 24)
    data = [1, 0x400, 8, SYNC0 & 0xFFFFFFFF, SYNC0 >> 32, ALTERNATING & 0xFFFFFFFF, ALTERNATING >> 32, cfg, 0]
    s.command(2, 70, 1, 0, 0x10, 0x01, data=data)

    # Sync bit 20 is sent wrong, which uses up the distance of 1. The a-phase samples on either side of sync
    # symbol 36 (a 0, as is symbol 37) are made equal, with an odd Q, so that its decision sees no turn at all.
    marginal = 4 + 36
    packet = m.build_packet(SYNC0 ^ (1 << 20), UAP0, 0x4, ONE_SLOT_US, s.rng, seed=14)
    beats = m.transmit(packet, 4e3, 0.0, 100, 1.5, phase=0.9, rng=s.rng)
    assert packet["gfsk_bits"][marginal] == 0 and packet["gfsk_bits"][marginal + 1] == 0
    beats[marginal, 1] |= 1
    beats[marginal + 1, 0:2] = beats[marginal, 0:2]
    assert beats[marginal, 0] > 0
    a_phase, b_phase = decisions(beats, 0), decisions(beats, 1)
    assert distance_at(a_phase, 68, SYNC0) == 1 and distance_at(b_phase, 68, SYNC0) > 1
    assert a_phase[marginal + 1] == 0
    s.place(3, 40, beats)

    # The sync word alternates, and so does the preamble in front of it with the opposite phase. With sync bit 57
    # wrong, offsets 4 and 6 both have one mismatch and offset 4 wins the tie, while offset 2 has three.
    alternate = m.build_packet(ALTERNATING ^ (1 << 57), UAP1, 0x4, ONE_SLOT_US, s.rng, seed=33)
    alternate["gfsk_bits"][0:4] = [1, 0, 1, 0]
    s.place(7, 60, m.transmit(alternate, 0.0, 0.0, 100, 1.5, phase=2.1, rng=s.rng))

    # A packet cut after its sync word gives a job shorter than the estimator window, so pass 2 waits.
    _, whole = s.packet(code=0, packet_type=0x4, seed=56, offset=-12e3, timing=0.125)
    s.place(11, 80, whole[:110])

    # 2 Mb/s steps within 10 degrees of their points, but DPSK symbols 34 to 36 are 30 degrees past theirs, so
    # their pi/4 steps land on a quadrant edge and only the half bit gives their quadrant.
    quarter = m.build_packet(SYNC0, UAP0, 0x4, ONE_SLOT_US, s.rng, seed=29, edr_rate=2)
    steps = [float(q) for q in quarter["dpsk_steps"]]
    for n in range(10, len(steps) - 2):
        steps[n] += s.rng.uniform(-10.0, 10.0) / 45.0
    for n in (34, 35, 36):
        steps[10 + n] = round(steps[10 + n]) + 30.0 / 45.0
    s.place(15, 100, m.transmit(dict(quarter, dpsk_steps=steps), 0.0, 0.0, 100, 1.5, phase=0.4, rng=s.rng))
    final_reads(s, 680, partitions=(0,))

    def as_planned(records, counters, captures):
        channels = {r["burst"].channel: r for r in records}
        assert sorted(channels) == [3, 7, 11, 15], f"case_margin: records of channels {sorted(channels)}"
        samples = m.burst_samples(captures[0].stream, channels[7]["burst"])
        phase = m.cordic_phase(samples[:, 0], samples[:, 1])
        bits = m.slice_symbols(phase, *m.estimate(phase), samples)[0]
        distances = offset_distances(bits, ALTERNATING)
        assert (distances[4], distances[6]) == (1, 1) and min(distances[2], distances[3], distances[5]) >= 2, \
            f"case_margin: channel 7 offset distances {distances}"
        assert bits[4 + 55] == (ALTERNATING >> 55) & 1 and bits[6 + 55] != (ALTERNATING >> 55) & 1
        assert channels[7]["result"]["origin"] == 4
        assert channels[11]["burst"].samples <= m.ESTIMATE_LAST_SAMPLE, "case_margin: channel 11 too long"
        assert m.decode_errors(quarter, channels[15]["result"]) == 0, "case_margin: channel 15 has bit errors"
        assert channels[15]["result"]["rate"] == 1

    return finish(s, 700, as_planned)


RUNS.update(case_margin=case_margin)


def case_corners():
    s = Scenario("case_corners", 660, 38)

    # Partition 2: every channel is loud when a short core reset arrives, faint below ENERGY_ON after it and loud
    # again 30 us later. A channel whose last beat before the reset reached its state after it would still be
    # active then and open no burst, so NO_DESC counts the 8 opens beyond the twelve descriptors.
    loud = constant((120, 120, 120, 120), 9)
    faint = constant((32, 32, 32, 31), 29)
    again = constant((120, 120, 120, 120), 30)
    for channel in range(40, 60):
        s.place(channel, 2, loud)
        s.place(channel, 11, faint)
        s.place(channel, 40, again)
    core_pulse(s, 10, 55)
    s.configure(11)

    # Partition 0: four unconfirmed bursts, and the third of them confirms from the third place of the list. Once
    # the first two have expired, three more open, and a fifth opens beside them while the fourth is spent.
    for channel, start in ((1, 40), (3, 42), (7, 98), (9, 146), (11, 147), (13, 148), (15, 185)):
        s.place(channel, start, s.energy_only(140))
    _, confirmed = s.packet(code=0, packet_type=0x4, seed=23, offset=3e3, timing=0.25)
    s.place(5, 44, confirmed)

    # Partition 3: the DPSK sync is sent a symbol early with its fourth step one unit off, so every candidate
    # misses that step at t = 126 and the sync tone takes the midpoint. The end of the step misses it too, but
    # reads several payload symbols differently.
    rng = np.random.default_rng(4)
    packet = m.build_packet(SYNC0, UAP0, 0x8, 300, rng, seed=45, edr_rate=3, dpsk_sync=m.DPSK_SYNC_RESET ^ (1 << 9))
    packet["gfsk_bits"] = packet["gfsk_bits"][:-1]
    s.place(65, 40, m.transmit(packet, 0.0, 0.3125, 100, 1.5, phase=rng.uniform(0, 2 * np.pi), rng=rng))

    # Partition 0 again: five bursts open in microsecond 479, three of them confirmed as they open, and in 480 an
    # unconfirmed one on channel 0 and a confirmed one on channel 1. A sample reset stops them all, and the sweep
    # queues the channel-1 burst for the demodulator while its pre-trigger copy still waits behind three others.
    # Every wave ends in microsecond 480, so that no channel has energy after the gap. The channel-1 packet has
    # an offset of its own, so that a pass over words of its page that the copy has not yet written shows in its
    # estimate.
    for channel in (15, 16):
        s.place(channel, 477, constant((120, 120, 120, 120), 4))
    s.place(0, 478, constant((120, 120, 120, 120), 3))
    for channel, seed, hit_us, offset in ((17, 34, 479, 4e3), (18, 35, 479, 4e3), (19, 36, 479, 4e3),
                                          (1, 37, 480, -30e3)):
        beats, hit = opening_on_hit(s, channel % 2, seed, offset)
        s.place(channel, hit_us - hit, beats[:hit + 481 - hit_us])
    s.control(480, 8, EVENT_SMP_RESET)
    s.control(480, 10, EVENT_SMP_RELEASE)

    # Partition 3, once the correlators see whole sync words again after that gap: twelve bursts open confirmed,
    # the last on local channel 0 in microsecond 560 while five copies of 559 are still queued. A second sample
    # reset follows it, and the sweep fills the job queue with all twelve while the first one's copy waits.
    # The other channels end in 559, and none of them sends in slots 64 to 69, where the reset may or may not
    # drop a beat.
    plan = [(channel, channel - 22, 548 + n) for n, channel in enumerate((61, 62, 63, 70, 71, 72))] \
        + [(channel, channel - 30, 559) for channel in range(74, 79)]
    for channel, seed, hit_us, last_us in [p + (559,) for p in plan] + [(60, 50, 560, 560)]:
        beats, hit = opening_on_hit(s, channel % 2, seed, 6e3)
        s.place(channel, hit_us - hit, beats[:hit + 1 + last_us - hit_us])
    s.control(560, 70, EVENT_SMP_RESET)
    s.control(560, 72, EVENT_SMP_RELEASE)
    final_reads(s, 620)

    def as_planned(records, counters, captures):
        channels = {r["burst"].channel: r for r in records}
        assert 5 in channels, "case_corners: channel 5 not stored"
        assert counters[0]["expired"][0] == 10, f"case_corners: partition 0 EXPIRED {counters[0]['expired'][0]}"
        assert counters[0]["no_desc"][0] == 0
        stream = captures[0].stream
        opens = {c: [(int(stream[c][0][i]), e["hit"] is not None) for i, e in captures[0].events[c].items()
                     if e["opened"] and stream[c][0][i] > 400] for c in (0, 1, 15, 16, 17, 18, 19)}
        assert opens == {0: [(480, False)], 1: [(480, True)], 15: [(479, False)], 16: [(479, False)],
                         17: [(479, True)], 18: [(479, True)], 19: [(479, True)]}, f"case_corners: opens {opens}"
        assert counters[3]["bursts"][0] == 13 and counters[3]["no_desc"][0] == 0
        assert sum(1 for r in records if r["partition"] == 3 and r["burst"].cut) == 12
        assert all(e["hit"] is not None for c in range(60, 79) for i, e in captures[0].events.get(c, {}).items()
                   if e["opened"] and stream[c][0][i] > 540), "case_corners: a partition-3 burst opens unconfirmed"
        assert (counters[2]["expired"][0], counters[2]["no_desc"][0]) == (12, 8), \
            f"case_corners: partition 2 EXPIRED and NO_DESC {counters[2]['expired'][0]} {counters[2]['no_desc'][0]}"
        result = channels[65]["result"]
        assert (result["reference"], result["candidate"]) == (126, 1), \
            f"case_corners: EDR sync taken at {result['reference']} with candidate {result['candidate']}"
        samples = m.burst_samples(captures[0].stream, channels[65]["burst"])
        phase = m.cordic_phase(samples[:, 0], samples[:, 1])
        steps = m.slice_symbols(phase, *m.estimate(phase), samples)[1]
        first = result["origin"] + 126
        reference = m.dpsk_sync_steps()
        misses = [[n for n in range(10) if steps[c][first + 1 + n] != reference[n]] for c in range(3)]
        assert misses[1] == [3] and misses[2] == [3], f"case_corners: candidates miss DPSK sync steps {misses}"
        differ = sum(a != b for a, b in zip(steps[1][first + 11:], steps[2][first + 11:]))
        assert differ > 0, "case_corners: candidates 1 and 2 read the payload alike"

    return finish(s, 640, as_planned)


RUNS.update(case_corners=case_corners)


def case_list():
    s = Scenario("case_list", 370, 39)
    s.configure(2, partitions=(0,))

    # Partition 0: A, B, C and D open unconfirmed in that order, and C confirms from the third place of the list
    # while the others are young. E opens before any of them is spent or expires, beside three unconfirmed
    # bursts, and takes a free descriptor.
    channels = dict(A=2, B=4, C=6, D=8, E=10)
    s.place(channels["A"], 50, s.energy_only(140))
    s.place(channels["B"], 52, s.energy_only(140))
    early, hit = opening_on_hit(s, 0, 61, 5e3, lead=19)
    s.place(channels["C"], 88 - hit, early)
    s.place(channels["D"], 70, s.energy_only(140))
    late, beats = s.packet(code=1, packet_type=0x4, length=200, seed=62, offset=-4e3, timing=0.375)
    s.place(channels["E"], 90, beats)
    final_reads(s, 340, partitions=(0,))
    read_counters(s, 340, (0,))

    # BURSTS C and E; EXPIRED A, B and D at burst beat 124.
    totals = {0: (2, 0, 0, 3, 0, 2, 0)}

    def as_planned(records, counters, captures):
        planned_counters("case_list", counters, totals)
        assert not captures[0].trace[0], "case_list: an open or page request in partition 0 found no room"
        stream = captures[0].stream
        opens, hits = {}, {}
        for name, channel in channels.items():
            for index, event in captures[0].events[channel].items():
                if event["opened"]:
                    opens.setdefault(name, int(stream[channel][0][index]))
                if event["hit"] is not None:
                    hits.setdefault(name, int(stream[channel][0][index]))
        order = sorted(opens, key=lambda name: (opens[name], channels[name]))
        assert order == list("ABCDE"), f"case_list: bursts open in the order {order}"
        assert opens["D"] < hits["C"] < opens["E"], f"case_list: opens {opens}, hits {hits}"
        young = min(opens[name] for name in "ABD")
        assert opens["E"] < young + m.GIVE_WAY_BEAT - m.PRETRIGGER_BEATS + 1, \
            f"case_list: E opens at {opens['E']} us, when the burst opened at {young} us is spent"
        assert sorted(hits) == ["C", "E"], f"case_list: hits on {sorted(hits)}"

    def from_air(records, responses):
        expect_counters(responses, totals)
        return records

    return finish(s, 360, as_planned, from_air)


RUNS.update(case_list=case_list)


def case_pending():
    s = Scenario("case_pending", 420, 40)
    s.configure(2)

    # Partitions 1 to 3 in turn, each the partition-0 corner of case_corners moved by its first slot: five bursts
    # open in microsecond T - 1, three of them confirmed as they open, then in T an unconfirmed one on local
    # channel 0 and a confirmed one on local channel 1. A sample reset in T stops them, and the sweep queues the
    # channel-1 burst while its pre-trigger copy is third in the ring's queue. Partition 3 has no channel 79, so
    # its third confirmed burst is on local channel 14.
    turns = {1: 100, 2: 200, 3: 300}
    confirmed = {1: (17, 18, 19), 2: (17, 18, 19), 3: (14, 17, 18)}
    for partition, turn in turns.items():
        base = 20 * partition
        for channel in (15, 16):
            s.place(base + channel, turn - 3, constant((120, 120, 120, 120), 4))
        s.place(base, turn - 2, constant((120, 120, 120, 120), 3))
        plan = [(channel, 34 + n, turn - 1, 4e3) for n, channel in enumerate(confirmed[partition])]
        for channel, seed, hit_us, offset in plan + [(1, 37, turn, -30e3)]:
            beats, hit = opening_on_hit(s, channel % 2, seed + partition, offset)
            s.place(base + channel, hit_us - hit, beats[:hit + turn + 1 - hit_us])
        s.control(turn, base + 8, EVENT_SMP_RESET)
        s.control(turn, base + 10, EVENT_SMP_RELEASE)
    final_reads(s, 380)

    def as_planned(records, counters, captures):
        stream = captures[0].stream
        for partition, turn in turns.items():
            base = 20 * partition
            opens = {c: [(int(stream[base + c][0][i]), e["hit"] is not None)
                         for i, e in captures[0].events.get(base + c, {}).items() if e["opened"]]
                     for c in range(20)}
            planned = {c: [] for c in range(20)}
            planned.update({0: [(turn, False)], 1: [(turn, True)], 15: [(turn - 1, False)], 16: [(turn - 1, False)]})
            planned.update({c: [(turn - 1, True)] for c in confirmed[partition]})
            assert opens == planned, f"case_pending: opens in partition {partition} {opens}"
            stored = sorted(r["burst"].channel - base for r in records if r["partition"] == partition)
            assert stored == sorted((1,) + confirmed[partition]), \
                f"case_pending: records of partition {partition} on {stored}"
            assert counters[partition]["no_desc"][0] == 0

    return finish(s, 400, as_planned)


RUNS.update(case_pending=case_pending)


def case_held():
    s = Scenario("case_held", 340, 41)
    s.configure(2, partitions=(0,))

    # Partition 0: three packets on channels 9, 11 and 13 open and confirm well before the corner of case_corners,
    # which follows at T = 200, and are still on air at its sample reset. Nothing is freed before the corner, so
    # its channel-1 burst is the tenth of an empty partition and the allocator gives it descriptor 9, the lowest
    # free one. The sweep then queues that job while the copy for descriptor 9 is third in the ring's queue.
    # No burst is open on channels 2 to 7, because the reset may or may not drop their beats of its own microsecond.
    turn = 200
    held = {9: (0, 51, 40), 11: (1, 52, 44), 13: (0, 53, 48)}
    for channel, (code, seed, start) in held.items():
        _, beats = s.packet(code=code, seed=seed, offset=6e3)
        s.place(channel, start, beats[:turn + 1 - start])
    for channel in (15, 16):
        s.place(channel, turn - 3, constant((120, 120, 120, 120), 4))
    s.place(0, turn - 2, constant((120, 120, 120, 120), 3))
    for channel, seed, hit_us, offset in ((17, 34, turn - 1, 4e3), (18, 35, turn - 1, 4e3), (19, 36, turn - 1, 4e3),
                                          (1, 37, turn, -30e3)):
        beats, hit = opening_on_hit(s, channel % 2, seed, offset)
        s.place(channel, hit_us - hit, beats[:hit + turn + 1 - hit_us])
    s.control(turn, 8, EVENT_SMP_RESET)
    s.control(turn, 10, EVENT_SMP_RELEASE)
    final_reads(s, 300, partitions=(0,))
    read_counters(s, 300, (0,))

    # BURSTS for the three held packets and channels 1, 17, 18 and 19; EXPIRED 0, 15 and 16 at the sweep.
    totals = {0: (7, 0, 0, 3, 0, 7, 0)}

    def as_planned(records, counters, captures):
        planned_counters("case_held", counters, totals)
        stream = captures[0].stream
        opens = sorted((int(stream[c][0][i]), c, e["hit"] is not None) for c in range(20)
                       for i, e in captures[0].events.get(c, {}).items() if e["opened"])
        hits = {c: min(int(stream[c][0][i]) for i, e in captures[0].events[c].items() if e["hit"] is not None)
                for c in held}
        assert [c for _, c, _ in opens] == [9, 11, 13, 15, 16, 17, 18, 19, 0, 1], f"case_held: opens {opens}"
        assert opens[-1] == (turn, 1, True) and all(hit < turn - 3 for hit in hits.values()), \
            f"case_held: opens {opens}, hits {hits}"
        assert all(r["burst"].close_key[0] >= turn and r["burst"].cut for r in records), \
            "case_held: a partition-0 burst closes before the sample reset"
        stored = sorted(r["burst"].channel for r in records)
        assert stored == [1, 9, 11, 13, 17, 18, 19], f"case_held: records on {stored}"

    def from_air(records, responses):
        expect_counters(responses, totals)
        return records

    return finish(s, 320, as_planned, from_air)


RUNS.update(case_held=case_held)


# FAULT CASES
# Records are checked against the transmitted packets, and counters against the rule at stake, wherever the model
# could share the fault.
def case_pulse():
    s = Scenario("case_pulse", 1020, 42)
    s.configure(2)
    _, first = s.packet(code=0, packet_type=0x4, length=150, seed=3, offset=-6e3, timing=0.2)
    s.place(6, 40, first)

    # Each pulse is shorter than the time from the start of a clk_smp cycle to its end, so no clk_smp edge can
    # see the synchronized core reset low. A packet is on air across each one, and another follows it.
    pulses = ((260, (1000, 1400)), (505, (1200, 1600)), (750, (1400, 1800)))
    after = []
    for n, (us, widths) in enumerate(pulses):
        _, across = s.packet(code=n % 2, packet_type=0x4, length=150, seed=10 + n, offset=4e3, timing=0.3)
        s.place(30 + 20 * n, us - 60, across)
        core_pulse(s, us, 2, widths)
        s.configure(us + 1)
        s.command(us + 20, 40, 2, 4, 0x40 + n, 0x02, length=1)
        packet, beats = s.packet(code=(n + 1) % 2, packet_type=0x4, length=150, seed=20 + n, offset=-3e3,
                                 timing=0.1 + 0.1 * n)
        s.place(5 + 20 * n, us + 30, beats)
        after.append((5 + 20 * n, packet))
    final_reads(s, 975)

    def as_planned(records, counters, captures):
        stored = sorted(r["burst"].channel for r in records)
        assert stored == [5, 6, 25, 45], f"case_pulse: records on {stored}"

    def from_air(records, responses):
        model_errors("case_pulse", records, after)

        # TIME_LO 20 us after the pulse, as the first channel-0 beat after the release is time 0
        for n in range(len(pulses)):
            register_field(responses, 0x40 + n, 0x02, 19)
        return records

    return finish(s, 995, as_planned, from_air)


RUNS.update(case_pulse=case_pulse)


def shifted_word(sync, symbols):
    """The sync word as seen that many symbols early, with the end of the preamble in its first bits."""
    bits = m.access_code_bits(sync)[4 - symbols:4 - symbols + 64]
    return m.bits_to_int(bits)


def case_word():
    s = Scenario("case_word", 420, 43)
    s.configure(2, partitions=(1,))

    # Partition 1: six packets end together and queue their jobs, then a seventh with code 0 closes behind them.
    # They start in two groups, so that at most four are unconfirmed at a time. Code 0 changes while the last
    # job waits, to the word that its own packet gives two symbols early.
    for n, channel in enumerate((21, 23, 25, 27, 29, 31)):
        start = 40 + n if n < 4 else 116 + n
        _, beats = s.packet(code=n % 2, packet_type=0x4, length=266 - start, seed=60 + n, offset=(n - 3) * 5e3,
                            timing=0.0625 * n)
        s.place(channel, start, beats)
    wanted, beats = s.packet(code=0, packet_type=0x4, length=150, seed=66, offset=7e3, timing=0.375)
    s.place(33, 120, beats)
    other = shifted_word(SYNC0, 2)
    change = 290
    s.command(change, 70, 1, 1, 0x30, 0x04, data=[other & 0xFFFFFFFF, other >> 32])
    s.command(change, 70, 1, 1, 0x31, 0x09, data=[0])
    final_reads(s, 380, partitions=(1,))

    def as_planned(records, counters, captures):
        record = next(r for r in records if r["burst"].channel == 33)
        assert m.decode_errors(wanted, record["result"]) == 0, "case_word: channel 33 has bit errors"
        for capture in captures:
            if capture.job_rate is None:
                continue
            burst = next(b for b in capture.closed[1] if b.channel == 33)
            assert burst.close_key[0] + 2 < change < burst.begin - 3, \
                f"case_word: the job of channel 33 closes at {burst.close_key[0]} and starts at {burst.begin:.1f}"
        samples = m.burst_samples(captures[0].stream, record["burst"])
        moved = m.demodulate(samples, other, UAP0)
        assert moved["origin"] == record["result"]["origin"] - 2, "case_word: the new word aligns alike"

    return finish(s, 400, as_planned)


RUNS.update(case_word=case_word)


def hit_time(capture, channel):
    stream = capture.stream[channel]
    return min(int(stream[0][i]) for i, e in capture.events[channel].items() if e["hit"] is not None)


def open_time(capture, channel):
    stream = capture.stream[channel]
    return min(int(stream[0][i]) for i, e in capture.events[channel].items() if e["opened"])


def case_young():
    s = Scenario("case_young", 520, 44)
    s.configure(2, partitions=(0,))

    # Partition 0: four channels show energy without an access code for 80 us from rounds T to T + 6, and a
    # one-slot packet starts on a fifth at T + 20, while all four are still short of burst beat 96.
    noise = (2, 4, 6, 8)
    for n, channel in enumerate(noise):
        s.place(channel, 40 + 2 * n, s.energy_only(80))
    wanted, beats = s.packet(code=1, packet_type=0x4, seed=27, offset=-5e3, timing=0.2)
    s.place(12, 60, beats)
    final_reads(s, 480, partitions=(0,))
    read_counters(s, 480, (0,))

    hit = {}

    def as_planned(records, counters, captures):
        capture = captures[0]
        opened = open_time(capture, 12)
        ages = [opened - open_time(capture, c) + m.PRETRIGGER_BEATS - 1 for c in noise]
        assert all(0 < age < m.GIVE_WAY_BEAT for age in ages), f"case_young: noise bursts at beats {ages}"
        assert not any(e["hit"] is not None for c in noise for e in capture.events[c].values())
        hit["us"] = hit_time(capture, 12)

    def from_air(records, responses):
        model_errors("case_young", records, ((12, wanted),))

        # BURSTS, LOST, NO_DESC, RECORDS and NO_BURST by the rule. DROPPED and EXPIRED depend on which burst
        # gives way, which the rule leaves open here.
        for register in range(0x10, 0x1A):
            register_field(responses, LOSS_TAG, register)
        for register in (0x11, 0x13):
            register_field(responses, 0x80, register)
        for register, value in ((0x10, 1), (0x12, 0), (0x14, 0), (0x16, 1), (0x19, 0)):
            register_field(responses, LOSS_TAG, register, value)
            if register < 0x17:
                register_field(responses, 0x80, register, value)
        register_field(responses, 0x84, 0x05, 1)

        # The packet starts 68 beats before its hit, as P = 2 (i_hit - 68).
        start = hit["us"] - m.SYNC_END_BEATS
        return [truth_record(0, 12, 1, wanted, 60 + len(beats) + 60, start=start)]

    return finish(s, 500, as_planned, from_air)


RUNS.update(case_young=case_young)


def dpsk_packet(code, packet_type, rate, symbols, seed, timing, offset=0.0, degrees=0.0):
    """A clean EDR packet of raised-cosine pulses at amplitude 90, with its own generator, its steps optionally
    off by uniform errors of up to the given degrees."""
    rng = np.random.default_rng(seed)
    sync, uap = ((SYNC0, UAP0), (SYNC1, UAP1))[code]
    length = symbols + m.GFSK_SYMBOLS_EDR + 4 + 5 + 11 + 2
    packet = m.build_packet(sync, uap, packet_type, length, rng, seed=32 + seed % 32, edr_rate=rate)
    sent = step_errors(packet, rng, degrees) if degrees else packet
    beats = m.transmit(sent, offset, timing, 90, 0.0, phase=rng.uniform(0, 2 * np.pi))
    return packet, beats


def case_centre():
    s = Scenario("case_centre", 940, 45)
    s.configure(2)

    # 3-DH packets of 600 8DPSK symbols with the symbol centre at these fractions of a symbol after a sample.
    # Centres of 0.1 and 0.15 take halfway candidate 3, 0.2 and 0.3 the interpolated candidate 1, and 0.325 and 0.4
    # halfway candidate 4.
    timings = (0.0, 0.1, 0.15, 0.2, 0.3, 0.325, 0.4, 0.2)
    sent = []
    for n, timing in enumerate(timings):
        channel = 3 + 20 * (n % 4) + 10 * (n // 4)
        packet, beats = dpsk_packet(n % 2, 0xF, 3, 600, 450 + n, timing)
        s.place(channel, 40 + 3 * n, beats)
        sent.append((channel, n % 2, packet, 40 + 3 * n + len(beats)))
    final_reads(s, 900)

    return finish(s, 920, amend=header_from_air("case_centre", sent))


RUNS.update(case_centre=case_centre)


def case_evidence():
    s = Scenario("case_evidence", 620, 46)
    s.configure(2)

    # 2-DH packets of 300 symbols whose payload steps are off by up to 25 degrees, each with its own sample
    # timing (fraction of a symbol from a sample to the symbol centre) and carrier offset. The whitening seeds
    # are above 31, so a wrong rate evidence picks the lower twin.
    plan = ((501, 0.3, 10e3), (505, 0.15, 15e3), (509, 0.35, 20e3), (513, 0.2, -20e3), (519, 0.15, 10e3),
            (527, 0.2, 20e3), (534, 0.2, -5e3), (504, 0.1, -20e3))
    sent = []
    for n, (seed, timing, offset) in enumerate(plan):
        channel = 7 + 20 * (n % 4) + 10 * (n // 4)
        packet, beats = dpsk_packet(seed % 2, (0x4, 0x6, 0xA, 0xC, 0xE)[seed % 5], 2, 300, seed, timing, offset,
                                    degrees=25.0)
        s.place(channel, 40 + 3 * n, beats)
        sent.append((channel, seed % 2, packet, 40 + 3 * n + len(beats)))
    final_reads(s, 580)

    return finish(s, 600, amend=header_from_air("case_evidence", sent))


RUNS.update(case_evidence=case_evidence)


def case_eighth():
    s = Scenario("case_eighth", 940, 55)
    s.configure(2)

    # Symbol centres about an eighth of a symbol from the nearest of theta0, theta1 and theta2, so c* must take a
    # halfway candidate. The packet seeds were picked for steps that come out wrong when c* follows the summed sync
    # step errors, which hardly differ between the candidates here. The transmitter rounds the timing to a 64th of a
    # symbol, so 0.1375 goes on air as 0.140625.
    plan = ((3, 1203, 0.1375, 0.0), (3, 941, 0.1375, 0.0), (3, 1014, 0.1375, 0.0), (3, 1093, 0.1375, 0.0),
            (3, 1169, 0.375, 0.0), (3, 1248, 0.375, 0.0), (2, 1021, 0.1375, -3e3), (2, 1115, 0.375, -13e3),
            (2, 1140, 0.375, 14e3))
    sent = []
    for n, (rate, seed, timing, offset) in enumerate(plan):
        channel = 5 + 20 * (n % 4) + 4 * (n // 4)
        if rate == 3:
            packet, beats = dpsk_packet(seed % 2, 0xF, 3, 600, seed, timing)
        else:
            packet, beats = dpsk_packet(seed % 2, (0x4, 0x6, 0xA, 0xC, 0xE)[seed % 5], 2, 300, seed, timing, offset,
                                        degrees=25.0)
        s.place(channel, 40 + 3 * n, beats)
        sent.append((channel, seed % 2, packet, 40 + 3 * n + len(beats)))
    final_reads(s, 900)

    return finish(s, 920, amend=header_from_air("case_eighth", sent))


RUNS.update(case_eighth=case_eighth)


def case_copies():
    s = Scenario("case_copies", 570, 47)
    s.configure(2)

    # Partition 0: ten packets end their access codes in microsecond 120, each with its energy rising on that
    # beat, so ten bursts open confirmed in one round and ask for ten pre-trigger copies.
    together = (1, 3, 5, 7, 9, 11, 13, 15, 17, 19)
    for n, channel in enumerate(together):
        beats, hit = opening_on_hit(s, channel % 2, 70 + n, (n - 5) * 3e3)
        s.place(channel, 120 - hit, beats)

    # Partition 2: a sample reset while three channels carry energy, and packets that start in rounds 8 to 17
    # after the marker. All seven open in round 24 in channel order. The packet on 40 comes first, so its copy
    # is still running when the later packets take the places of the carried-over bursts.
    reset = 300
    marker = reset + 1
    carried = (41, 42, 43)
    for channel in carried:
        s.place(channel, reset - 30, s.energy_only(80))
    late = (40, 45, 47, 49)
    for n, channel in enumerate(late):
        _, beats = s.packet(code=n % 2, packet_type=0x4, length=150, seed=80 + n, offset=(n - 2) * 6e3,
                            timing=0.125 * n)
        s.place(channel, marker + 8 + 3 * n, beats)
    s.control(reset, 8, EVENT_SMP_RESET)
    s.control(reset, 10, EVENT_SMP_RELEASE)
    final_reads(s, 530)

    def as_planned(records, counters, captures):
        capture = captures[0]
        stream = capture.stream
        first = {c: open_time(capture, c) for c in together}
        assert set(first.values()) == {120} and all(hit_time(capture, c) == 120 for c in together), \
            f"case_copies: partition 0 opens at {first}"
        round24 = sorted(c for c in range(40, 60) for i, e in capture.events.get(c, {}).items()
                         if e["opened"] and int(stream[c][0][i]) == marker + m.HOLD_ROUNDS)
        assert round24 == sorted(carried + late), f"case_copies: partition 2 opens {round24} in round 24"
        stored = sorted(r["burst"].channel for r in records)
        assert stored == sorted(together + late), f"case_copies: records on {stored}"
        assert all(r["burst"].start < 2 * (m.PRETRIGGER_BEATS - 1) for r in records), \
            "case_copies: a record starts after the pre-trigger beats"

    return finish(s, 550, as_planned)


RUNS.update(case_copies=case_copies)


def a_phase_only(scenario, errors, offset):
    """A short packet with code 0's sync word sent wrong in the given bits, sampled on the symbol edges so that
    only the a-phase history finds it, and the index of its sync word's last beat."""
    sent = SYNC0 ^ sum(1 << bit for bit in errors)
    for seed in range(64):
        packet = m.build_packet(sent, UAP0, 0x4, 160, scenario.rng, seed=seed)
        beats = m.transmit(packet, offset, 0.0, 100, 1.5, phase=scenario.rng.uniform(0, 2 * np.pi),
                           rng=scenario.rng)
        a_phase, b_phase = decisions(beats, 0), decisions(beats, 1)
        if distance_at(a_phase, 68, SYNC0) == len(errors) \
                and min(distance_at(b_phase, end, SYNC0) for end in range(63, len(beats))) > DISTANCE:
            return packet, beats
    raise AssertionError(f"no packet with errors in bits {errors} is found in the a-phase alone")


def case_errors():
    s = Scenario("case_errors", 340, 48)
    s.configure(2, partitions=(0,))

    # Partition 0: sync words with three and four bits wrong, each found only in the a-phase history, below the
    # largest distance of 6 but past half of it.
    sent = []
    for n, (channel, errors) in enumerate(((5, (10, 25, 40, 55)), (9, (7, 30, 48)), (14, (1, 33, 45, 62)))):
        packet, beats = a_phase_only(s, errors, (n - 1) * 6e3)
        s.place(channel, 40 + 7 * n, beats)
        sent.append((channel, 0, packet, 40 + 7 * n + len(beats)))
    final_reads(s, 300, partitions=(0,))

    return finish(s, 320, amend=header_from_air("case_errors", sent))


RUNS.update(case_errors=case_errors)


def case_groups():
    s = Scenario("case_groups", 300, 49)
    s.configure(2, partitions=(2,))

    # Partition 2: a word that differs from code 1's sync word in 35 of its first 42 bits on air and in none of
    # the rest, far past the distance, sent once on the symbol edges of each sample phase.
    flips = [int(bit) for bit in s.rng.permutation([1] * 35 + [0] * 7)]
    word = SYNC1 ^ m.bits_to_int(flips + [0] * 22)
    bits = [1, 0, 1, 0] + m.int_to_bits(word, 64) + [int(v) for v in s.rng.integers(2, size=40)]
    for channel, timing in ((45, 0.0), (52, 0.5)):
        beats = m.transmit(dict(gfsk_bits=bits, dpsk_steps=[]), 3e3, timing, 100, 1.5,
                           phase=s.rng.uniform(0, 2 * np.pi), rng=s.rng)
        phase = decisions(beats, int(timing > 0))
        assert distance_at(phase, 68, word) == 0, f"case_groups: channel {channel} does not send the word"
        s.place(channel, 40 + 3 * (channel - 45), beats)
    final_reads(s, 260, partitions=(2,))
    read_counters(s, 260, (2,))

    # No hit, so both bursts expire when their energy ends.
    totals = {2: (0, 0, 0, 2, 0, 0, 0)}

    def as_planned(records, counters, captures):
        planned_counters("case_groups", counters, totals)

    def from_air(records, responses):
        expect_counters(responses, totals)
        return records

    return finish(s, 280, as_planned, from_air)


RUNS.update(case_groups=case_groups)


def case_late():
    s = Scenario("case_late", 430, 50)
    s.configure(2, partitions=(1,))

    # Partition 1: twelve packets whose energy rises on the beat of their access code, two rounds apart, so that
    # every descriptor holds one and each record starts in the pre-trigger beats, which are read back long after
    # the ring has wrapped.
    together = (21, 23, 25, 27, 29, 31, 33, 35, 37, 39, 20, 26)
    for n, channel in enumerate(together):
        beats, hit = opening_on_hit(s, n % 2, 90 + n, (n % 5 - 2) * 4e3)
        s.place(channel, 100 + 2 * n - hit, beats)
    final_reads(s, 390, partitions=(1,))

    def as_planned(records, counters, captures):
        capture = captures[0]
        assert all(open_time(capture, c) == hit_time(capture, c) == 100 + 2 * n for n, c in enumerate(together)), \
            "case_late: an open apart from its hit"
        stored = sorted(r["burst"].channel for r in records)
        assert stored == sorted(together), f"case_late: records on {stored}"
        assert all(r["burst"].start < 2 * (m.PRETRIGGER_BEATS - 1) for r in records), \
            "case_late: a record starts after the pre-trigger beats"

    return finish(s, 410, as_planned)


RUNS.update(case_late=case_late)


def case_spent():
    s = Scenario("case_spent", 460, 51)
    s.configure(2, partitions=(2,))

    # Partition 2: twelve energy-only bursts two rounds apart hold every descriptor, and a packet opens when all
    # of them are past burst beat 96, so the oldest gives way with both of its pages.
    for n in range(12):
        s.place(40 + n, 40 + 2 * n, s.energy_only(140))
    wanted, beats = s.packet(code=0, packet_type=0x4, length=200, seed=31, offset=4e3, timing=0.25)
    s.place(55, 135, beats)
    final_reads(s, 420, partitions=(2,))
    read_counters(s, 420, (2,))

    # BURSTS the packet; EXPIRED the twelve noise bursts, the first giving way.
    totals = {2: (1, 0, 0, 12, 0, 1, 0)}

    def as_planned(records, counters, captures):
        planned_counters("case_spent", counters, totals)
        entry = only_entry("case_spent", captures[0].trace[2])
        assert (entry["kind"], entry["channel"], entry["descriptors"]) == ("open", 55, 12), \
            f"case_spent: {entry['kind']} of channel {entry['channel']} found {entry['descriptors']} descriptors"
        assert entry["outcome"] == ("expired", 40), f"case_spent: 55 opens with {entry['outcome']}"
        assert all(b["spent"] and b["pages"] == 2 for c, b in entry["bursts"].items() if c != 55), \
            "case_spent: a noise burst is short of beat 96 when the packet opens"

    def from_air(records, responses):
        model_errors("case_spent", records, ((55, wanted),))
        expect_counters(responses, totals)
        return records

    return finish(s, 440, as_planned, from_air)


RUNS.update(case_spent=case_spent)


def close_time(capture, channel):
    stream = capture.stream[channel]
    return min(int(stream[0][i]) for i, e in capture.events[channel].items() if e["closed"])


def gives_way(name, capture, partition, opens, last, older, younger):
    """The last burst finds every descriptor taken, the older spent burst gives way and the younger confirms later."""
    entry = only_entry(name, capture.trace[partition])
    assert (entry["kind"], entry["channel"], entry["descriptors"]) == ("open", last, 12), \
        f"{name}: {entry['kind']} of channel {entry['channel']} found {entry['descriptors']} descriptors"
    assert entry["outcome"] == ("expired", older), f"{name}: {last} opens with {entry['outcome']}"
    spent = sorted(c for c, b in entry["bursts"].items() if b["spent"])
    assert spent == [older, younger], f"{name}: spent bursts {spent} when {last} opens"
    assert hit_time(capture, younger) > opens[last], f"{name}: B1 confirms before {last} opens"


def case_order():
    s = Scenario("case_order", 540, 52)
    s.configure(2, partitions=(1,))

    # Partition 1: a short energy-only burst B0 opens first and six packets follow. The energy-only burst A opens
    # while B0 still holds its place, and B0 ends before a packet with 20 us of energy ahead of it opens as B1.
    # Four more packets fill the descriptors. When the last packet opens, A and B1 are both past burst beat 96
    # and B1 has not yet met its access code, so A, the older, gives way and B1 confirms later.
    s.place(20, 40, s.energy_only(12))
    for n, channel in enumerate((21, 22, 23, 24, 25, 26)):
        _, beats = s.packet(code=n % 2, packet_type=0x4, length=250, seed=100 + n, offset=(n - 3) * 4e3,
                            timing=0.0625 * n)
        s.place(channel, 42 + 2 * n, beats)
    s.place(27, 56, s.energy_only(140))
    late, beats = s.packet(code=1, packet_type=0x4, length=200, seed=17, offset=-3e3, timing=0.125)
    lead = s.energy_only(20)
    s.place(32, 72, np.concatenate([lead, beats]).astype(np.int16))
    for n, channel in enumerate((33, 34, 35, 36)):
        _, beats = s.packet(code=n % 2, packet_type=0x4, length=250, seed=110 + n, offset=(n - 2) * 4e3,
                            timing=0.1 + 0.0625 * n)
        s.place(channel, 76 + 2 * n, beats)
    _, beats = s.packet(code=0, packet_type=0x4, length=200, seed=121, offset=5e3, timing=0.3)
    s.place(37, 146, beats)
    final_reads(s, 500, partitions=(1,))
    read_counters(s, 500, (1,))

    # BURSTS the eleven packets and B1; EXPIRED B0 at its close, A giving way.
    totals = {1: (12, 0, 0, 2, 0, 12, 0)}

    def as_planned(records, counters, captures):
        planned_counters("case_order", counters, totals)
        capture = captures[0]
        opens = {c: open_time(capture, c) for c in range(20, 38) if c not in (28, 29, 30, 31)}
        order = sorted(opens, key=lambda c: opens[c])
        assert order == [20, 21, 22, 23, 24, 25, 26, 27, 32, 33, 34, 35, 36, 37], f"case_order: opens {opens}"
        assert opens[27] < close_time(capture, 20) < opens[32], "case_order: B0 does not end between A and B1"
        gives_way("case_order", capture, 1, opens, last=37, older=27, younger=32)

    def from_air(records, responses):
        model_errors("case_order", records, ((32, late),))
        expect_counters(responses, totals)
        return records

    return finish(s, 520, as_planned, from_air)


RUNS.update(case_order=case_order)


STEPS_SYNC = sum(step << (3 * n) for n, step in enumerate((1, 6, 3, 0, 5, 2, 7, 4, 6, 3)))


def case_steps():
    s = Scenario("case_steps", 420, 53)
    s.configure(2, partitions=(0, 2, 3))

    # Partition 3 looks for its own DPSK sync sequence, which does not repeat after eight steps.
    s.command(2, 70, 1, 3, 0x23, 0x0A, data=[STEPS_SYNC])

    # Partitions 0, 2 and 3: 3-DH packets with every step off by up to 24 degrees, so that many steps lie near a
    # rounding edge and the phase candidates disagree on some of them. The record holds the steps of the
    # candidate that EDR detection picks, 3 or 4 at the timings 0.125 and 0.375 in partitions 0 and 2. Partition 3's
    # sequence does not alternate as the tone bounds assume, and there 0.375 takes candidate 1.
    plan = ((0.125, 3e3), (0.2, -6e3), (0.25, 8e3), (0.3, -2e3), (0.375, 5e3))
    for p in (0, 2, 3):
        for n, (timing, offset) in enumerate(plan):
            rng = np.random.default_rng(600 + 10 * p + n)
            sync, uap = ((SYNC0, UAP0), (SYNC1, UAP1))[n % 2]
            packet = m.build_packet(sync, uap, (0x7, 0x8, 0xB, 0xD, 0xF)[n], 204, rng, seed=40 + n, edr_rate=3,
                                    dpsk_sync=STEPS_SYNC if p == 3 else m.DPSK_SYNC_RESET)
            beats = m.transmit(step_errors(packet, rng, 24.0), offset, timing, 90, 0.0,
                               phase=rng.uniform(0, 2 * np.pi))
            s.place(20 * p + 2 + 3 * n, 40 + 4 * n + p, beats)
    final_reads(s, 380, partitions=(0, 2, 3))

    def as_planned(records, counters, captures):
        assert len(records) == 15 and all(r["result"]["edr"] for r in records), "case_steps: a record is not EDR"

    return finish(s, 400, as_planned)


RUNS.update(case_steps=case_steps)


def first_steps(on_axis, early, timing, seed):
    """A clean 3-DH packet whose first one or two payload steps (two when its DPSK sync comes a symbol early)
    are all multiples of pi/2 or all odd multiples of pi/4."""
    count = 2 if early else 1
    for attempt in range(200):
        rng = np.random.default_rng(seed + 1000 * attempt)
        packet = m.build_packet(SYNC1, UAP1, 0xF, 200, rng, seed=41, edr_rate=3)
        if all((step % 2 == 0) == on_axis for step in packet["dpsk_steps"][10:10 + count]):
            break
    if early:
        packet["gfsk_bits"] = packet["gfsk_bits"][:-1]
    beats = m.transmit(packet, 2e3, timing, 90, 0.0, phase=rng.uniform(0, 2 * np.pi))
    return packet, beats


def case_axis():
    s = Scenario("case_axis", 460, 54)
    s.configure(2, partitions=(2,))

    # Partition 2: 3-DH packets whose first DPSK symbols lie on an axis or between axes, with the DPSK sync at
    # t = 127 and, a symbol early, at t = 126, where the first two DPSK symbols count towards n_even. Symbol
    # timings near a sample and halfway between samples let each of candidates 0, 1 and 2 be the one picked.
    references = {}
    n = 0
    for timing in (0.05, 0.25, 0.45):
        for early in (True, False):
            for on_axis in (True, False):
                channel = 40 + n
                _, beats = first_steps(on_axis, early, timing, 700 + n)
                s.place(channel, 40 + 4 * n, beats)
                references[channel] = 126 if early else 127
                n += 1
    final_reads(s, 420, partitions=(2,))

    def as_planned(records, counters, captures):
        found = {r["burst"].channel: r["result"]["reference"] for r in records}
        assert found == references, f"case_axis: EDR sync found at {found}"
        picked = sorted({r["result"]["candidate"] for r in records})
        assert picked == [0, 1, 2], f"case_axis: candidates {picked} picked"

    return finish(s, 440, as_planned)


RUNS.update(case_axis=case_axis)


def b_phase_only(scenario, errors, offset):
    """A short packet with code 1's sync word sent wrong in the given bits, sampled on the symbol edges of the a
    phase so that only the b-phase history can find it, and its b-phase decisions."""
    sent = SYNC1 ^ sum(1 << bit for bit in errors)
    for seed in range(64):
        packet = m.build_packet(sent, UAP1, 0x4, 160, scenario.rng, seed=seed)
        beats = m.transmit(packet, offset, 0.5, 100, 1.5, phase=scenario.rng.uniform(0, 2 * np.pi),
                           rng=scenario.rng)
        a_phase, b_phase = decisions(beats, 0), decisions(beats, 1)
        ends = range(63, len(beats))
        if distance_at(b_phase, 68, sent) == 0 \
                and min(distance_at(a_phase, end, code) for end in ends for code in (SYNC0, SYNC1)) > DISTANCE \
                and min(distance_at(b_phase, end, SYNC0) for end in ends) > DISTANCE:
            return packet, beats, b_phase
    raise AssertionError(f"no packet with errors in bits {errors} is found in the b-phase alone")


def case_limit():
    s = Scenario("case_limit", 360, 55)
    s.configure(2, partitions=(0,))

    # Partition 0: code 1's sync word found only in the b-phase history, with its errors at the largest distance
    # of 6 or one past it. Sync bits 44 and 54 decide: a word that matches only while bit 54 is right, and words
    # that miss only while bit 44 is counted wrong.
    plan = ((2, (3, 17, 29, 41, 50, 60), True),
            (5, (2, 15, 27, 38, 51, 57), True),
            (8, (8, 21, 33, 44, 49, 58, 63), False),
            (11, (5, 19, 31, 44, 47, 56, 61), False))
    sent = []
    for n, (channel, errors, found) in enumerate(plan):
        packet, beats, b_phase = b_phase_only(s, errors, (n - 1.5) * 4e3)
        ends = range(63, len(beats))
        if found:
            assert min(distance_at(b_phase, end, SYNC1 ^ 1 << 54) for end in ends) > DISTANCE, \
                f"case_limit: channel {channel} is within the distance with sync bit 54 wrong"
            sent.append((channel, 1, packet, 40 + 30 * n + len(beats)))
        else:
            assert min(distance_at(b_phase, end, SYNC1) for end in ends) > DISTANCE, \
                f"case_limit: channel {channel} is within the distance"
        assert distance_at(b_phase, 68, SYNC1) == len(errors)
        s.place(channel, 40 + 30 * n, beats)
    final_reads(s, 320, partitions=(0,))
    read_counters(s, 320, (0,))

    # BURSTS and records the two words at the distance; EXPIRED the two past it.
    totals = {0: (2, 0, 0, 2, 0, 2, 0)}

    def as_planned(records, counters, captures):
        planned_counters("case_limit", counters, totals)

    def from_air(records, responses):
        expect_counters(responses, totals)
        return header_from_air("case_limit", sent)(records, responses)

    return finish(s, 340, as_planned, from_air)


RUNS.update(case_limit=case_limit)


def case_lower():
    s = Scenario("case_lower", 540, 56)
    s.configure(2, partitions=(0,))

    # Partition 0: the same give-way as case_order, with the older spent burst A on descriptor 2 and the younger
    # B1 on descriptor 0. Bursts take the lowest free descriptor, so B0 opens first, a packet second and the short
    # burst Y third. Y ends before A opens, and B0 ends after A and before B1.
    s.place(0, 40, s.energy_only(16))
    _, beats = s.packet(code=1, packet_type=0x4, length=250, seed=130, offset=-8e3, timing=0.1)
    s.place(1, 41, beats)
    s.place(8, 42, s.energy_only(8))
    for n, channel in enumerate((2, 3, 4, 5, 6)):
        _, beats = s.packet(code=n % 2, packet_type=0x4, length=250, seed=131 + n, offset=(n - 2) * 4e3,
                            timing=0.0625 * (n + 1))
        s.place(channel, 44 + 2 * n, beats)
    s.place(7, 58, s.energy_only(140))
    late, beats = s.packet(code=1, packet_type=0x4, length=200, seed=18, offset=3e3, timing=0.375)
    lead = s.energy_only(20)
    s.place(12, 72, np.concatenate([lead, beats]).astype(np.int16))
    for n, channel in enumerate((13, 14, 15, 16)):
        _, beats = s.packet(code=n % 2, packet_type=0x4, length=250, seed=140 + n, offset=(n - 2) * 4e3,
                            timing=0.15 + 0.0625 * n)
        s.place(channel, 76 + 2 * n, beats)
    _, beats = s.packet(code=0, packet_type=0x4, length=200, seed=122, offset=-5e3, timing=0.2)
    s.place(17, 150, beats)
    final_reads(s, 500, partitions=(0,))
    read_counters(s, 500, (0,))

    # BURSTS the eleven packets and B1; EXPIRED B0 and Y at their close, A giving way.
    totals = {0: (12, 0, 0, 3, 0, 12, 0)}

    def as_planned(records, counters, captures):
        planned_counters("case_lower", counters, totals)
        capture = captures[0]
        opens = {c: open_time(capture, c) for c in range(18) if c not in (9, 10, 11)}
        order = sorted(opens, key=lambda c: (opens[c], c))
        assert order == [0, 1, 8, 2, 3, 4, 5, 6, 7, 12, 13, 14, 15, 16, 17], f"case_lower: opens {opens}"
        assert close_time(capture, 8) < opens[7] < close_time(capture, 0) < opens[12], \
            "case_lower: Y and B0 do not end on either side of A"
        closes = {c: close_time(capture, c) for c in opens if any(e["closed"] for e in capture.events[c].values())}
        assert all(closes[c] > opens[17] for c in closes if c not in (0, 8)), \
            f"case_lower: a burst other than B0 and Y ends before 17 opens, closes {closes}"
        gives_way("case_lower", capture, 0, opens, last=17, older=7, younger=12)

    def from_air(records, responses):
        model_errors("case_lower", records, ((12, late),))
        expect_counters(responses, totals)
        return records

    return finish(s, 520, as_planned, from_air)


RUNS.update(case_lower=case_lower)


def case_lone():
    s = Scenario("case_lone", 400, 57)
    s.configure(2, partitions=(0,))

    # Partition 0: a carrier whose steps from an a sample to the next b sample are all -120 degrees but one of
    # +100, and whose steps from b to a spell code 0's access code and random bits in both histories. The steps
    # of odd k carry more energy, so p* is 1 and the positive cluster of the estimate holds exactly one step.
    air = [1, 0, 1, 0] + m.int_to_bits(SYNC0, 64) + [int(v) for v in s.rng.integers(2, size=130)]
    lone = 100
    angle = 0.0
    beats = []
    for j, bit in enumerate(air):
        a = angle
        b = a + (100.0 if j == lone else -120.0)
        angle = b + (170.0 if bit else 60.0)
        beats.append([round(100 * f(np.radians(v))) for v in (a, b) for f in (np.cos, np.sin)])
    beats = np.array(beats, np.int16)
    assert distance_at(decisions(beats, 0), 68, SYNC0) == 0, "case_lone: the a-phase history does not hold the word"
    s.place(4, 60, beats)
    final_reads(s, 360, partitions=(0,))

    def as_planned(records, counters, captures):
        assert [r["burst"].channel for r in records] == [4], "case_lone: no single record on channel 4"
        samples = m.burst_samples(captures[0].stream, records[0]["burst"])
        phase = m.cordic_phase(samples[:, 0], samples[:, 1])
        last = min(len(phase) - 1, m.ESTIMATE_LAST_SAMPLE)
        delta = m.wrap16(phase[1:last + 1] - phase[:last])
        odd = delta[np.arange(1, last + 1) % 2 == 1]
        assert m.estimate(phase)[1] == 1, "case_lone: p* is 0"
        assert int((odd > 0).sum()) == 1 and int((odd <= 0).sum()) >= 2, \
            f"case_lone: {int((odd > 0).sum())} rising steps of odd k"

    return finish(s, 380, as_planned)


RUNS.update(case_lone=case_lone)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    args = parser.parse_args()
    for name in args.runs:
        summary, records = RUNS[name]()
        flags = [(r["burst"].channel, r["burst"].start, r["burst"].samples, "cut" if r["burst"].cut else "",
                  "stale" if r["stale"] else "", "edr" if r["result"]["edr"] else "",
                  "hec" if r["result"]["header"]["passed"] else "nohec") for r in records]
        print(f"{name}: {summary['microseconds']} us, {summary['beats']} wave beats, {summary['records']} records, "
              f"{summary['responses']} responses")
        for flag in flags:
            print("   ", *flag)
        for p, c in enumerate(summary["counters"]):
            if any(c[k] for k in ("bursts", "dropped", "lost", "expired", "no_desc")):
                print("    partition", p, c)


if __name__ == "__main__":
    main()
