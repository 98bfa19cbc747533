#!/usr/bin/env python3
# =============================================================================
# cfo_reach.py : synchronization against carrier offset and SNR
# =============================================================================
import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from fde_model import acquisition, tx  # noqa: E402

TURNS    = (0.18, 0.20, 0.22, 0.23, 0.24, 0.245, 0.25, 0.26)
SNRS_DB  = (10.0, 15.0, 21.0, 30.0)
PACKETS  = 40
GAP      = 300
CFO_BOUND = 2


def ppm_of(turns):
    """Offset in ppm of the carrier that turns the phase by `turns` per 128 chips."""
    return turns / 128.0 * tx.CHIP_RATE / tx.CARRIER * 1e6


def on_time(placed, sync):
    """True when the sync sample lies within one sample of the last chip of -Ga128.

    The phase is chosen early in the training field, so the drift may leave the
    other phase nearer by the field's end."""
    word, phase, slot, _ = sync
    sample = acquisition.SAMPLES_PER_WORD * word + 2 * slot + phase
    return abs(sample - placed.position(tx.STF_CHIPS - 1)) < 1.0


def outcome(turns, snr_db, seed):
    """Counts of packets synchronized at the right sample, at a wrong one, and not at all."""
    rng = np.random.default_rng(seed)
    noise_rms = tx.NOMINAL_LEVEL / np.sqrt(2.0 * 10.0 ** (snr_db / 10.0))
    stream = tx.Stream(seed, noise_rms=noise_rms)
    placed = []
    for _ in range(PACKETS):
        if placed:
            # adc_valid low in the gap ends the packet whatever the noise level
            stream.invalidate(stream.words_total + GAP // 2)
        channel = tx.Channel(ppm=ppm_of(turns), phase=rng.uniform(0.0, 2.0 * np.pi))
        placed.append(stream.packet(1, channel=channel, gap_words=GAP, phase_offset=rng.uniform(0.0, 2.0)))
    stream.idle(200)
    words, valid = stream.build()
    events, _ = acquisition.acquire(words, valid)
    right = wrong = 0
    truth = placed[0].channel.cfo_per_chip() * 65536
    for packet in placed:
        first = packet.word_of_chip(0)
        last = packet.word_of_chip(tx.STF_CHIPS + tx.CEF_CHIPS)
        found = [sync for sync in events.sync if first <= sync[0] <= last]
        if not found:
            continue
        if on_time(packet, found[0]) and abs(found[0][3] - truth) <= CFO_BOUND:
            right += 1
        else:
            wrong += 1
    return right, wrong, PACKETS - right - wrong


def main():
    parser = argparse.ArgumentParser(description="synchronization against carrier offset")
    parser.parse_args()
    print(f"{PACKETS} packets per point, flat channel, level {tx.NOMINAL_LEVEL:g}, sampling offset tied to "
          "the carrier, random sampling and carrier phase, register reset values")
    print(f"{'turn/128':>8} {'ppm':>6} " + " ".join(f"{snr:>13.0f} dB" for snr in SNRS_DB))
    for index, turns in enumerate(TURNS):
        cells = []
        for column, snr_db in enumerate(SNRS_DB):
            right, wrong, missed = outcome(turns, snr_db, 1000 + 10 * index + column)
            cells.append(f"{right:>5} {wrong:>3} {missed:>3}")
        print(f"{turns:8.3f} {ppm_of(turns):6.1f}  " + "  ".join(cells))
    print("Each cell: synchronized within one sample of the last -Ga128 chip with cfo_inc within 2, at a wrong peak, not at all. "
          "SNR is the unit chip's sample power over the complex noise variance.")


if __name__ == "__main__":
    main()
