import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import btrx_model as m

SYNC = m.sync_word(0x9E8B33)
UAP = 0x47
TYPES_2M = (0x4, 0x6, 0xA, 0xC, 0xE)


def stored_samples(packet, offset, timing, seed, sent=None):
    """The samples of the one burst that a packet alone on channel 5 leaves in the buffer, without noise."""
    rng = np.random.default_rng(seed)
    beats = m.transmit(sent or packet, offset, timing, 90, 0.0, phase=rng.uniform(0, 2 * np.pi), rng=rng)
    microseconds = 40 + len(beats) + 60
    data = np.zeros((80, microseconds, 4), np.int64)
    data[5, 40:40 + len(beats)] = beats
    stream, _ = m.deliver(data, microseconds)
    cfg = packet["uap"] | 6 << 16 | 1 << 24
    writes = [((0, 0), 0, address, value) for address, value in
              ((1, 1), (4, packet["sync"] & 0xFFFFFFFF), (5, packet["sync"] >> 32), (8, cfg), (9, 0))]
    capture = m.Capture(stream, writes, None).run()
    return m.burst_samples(stream, capture.closed[0][0])


def packet_at(rate, timing, n, rng):
    if rate == 3:
        packet = m.build_packet(SYNC, UAP, 0xF, 744, rng, edr_rate=3)
        return packet, stored_samples(packet, 0.0, timing, 1000 * n + 7), 600
    packet = m.build_packet(SYNC, UAP, TYPES_2M[n % 5], 444, rng, edr_rate=2)
    steps = [float(q) for q in packet["dpsk_steps"]]
    for i in range(10, len(steps) - 2):
        steps[i] += rng.uniform(-25.0, 25.0) / 45.0
    offset = rng.uniform(-20e3, 20e3)
    return packet, stored_samples(packet, offset, timing, 1000 * n + 7, dict(packet, dpsk_steps=steps)), 300


def main():
    parser = argparse.ArgumentParser(description="EDR payload steps against the symbol timing")
    parser.add_argument("rate", type=int, choices=(2, 3))
    parser.add_argument("--packets", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    print("timing  wrong steps  worst packet  3 Mb/s evidence  wrong seed or TYPE")
    for timing in [round(0.025 * i, 3) for i in range(21)]:
        wrong = worst = evidence = header = 0
        for n in range(args.packets):
            packet, samples, count = packet_at(args.rate, timing, n, rng)
            result = m.demodulate(samples, SYNC, UAP)
            sent = packet["dpsk_steps"][10:10 + count]
            got = result["dpsk"][:count] if result["edr"] else []
            errors = sum(a != b for a, b in zip(got, sent)) + count - len(got)
            wrong += errors
            worst = max(worst, errors)
            evidence += result["edr"] and m.evidence_rate(result["n_even"], len(result["dpsk"])) == 2
            header += (result["header"]["seed"], result["header"]["type"]) != (packet["seed"], packet["type"])
        print(f"{timing:6.3f}  {wrong:11d}  {worst:12d}  {evidence:15d}  {header:18d}", flush=True)


if __name__ == "__main__":
    main()
