#!/usr/bin/env python3
# =============================================================================
# drift_evm.py : window error against residual timing drift
# =============================================================================
import argparse
import multiprocessing
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from fde_model import chain, reference, tx  # noqa: E402

OUTPUT_UNIT = 128.0
BLOCKS      = 48
PPM         = 40.0
OFFSETS     = (0.0, 0.25, 0.5, 0.75)
ROLL_OFFS   = (0.25, 0.02)
BINS        = (0.0, 0.1, 0.2, 0.3, 0.4, 0.5)
EDGE        = 0.45


def edge_share(error):
    """Share of the error energy at 0.45 to 0.5 of the chip rate, before the j^-n derotation."""
    spectrum = np.abs(np.fft.fft(error * np.hanning(len(error)))) ** 2
    frequency = (np.fft.fftfreq(len(error)) + 0.25 + 0.5) % 1.0 - 0.5
    return np.sum(spectrum[np.abs(frequency) >= EDGE]) / np.sum(spectrum)


def field_offset(placed, phase):
    """Sampling offset of the estimation field's centre, in chips, from the selected phase."""
    position = placed.position(tx.STF_CHIPS + 576)
    return ((position - phase + 1.0) % 2.0 - 1.0) / 2.0


def packet_windows(case):
    """(field offset, [(residual drift in chips, EVM in dB, gain, edge share)]) of one packet."""
    roll_off, span, offset = case
    tx.ROLL_OFF = roll_off
    tx.PULSE_SPAN = span
    stream = tx.Stream(7, noise_rms=0.0)
    channel = tx.Channel(ppm=PPM, phase=0.4)
    placed = stream.packet(BLOCKS, modulation="qpsk", channel=channel, phase_offset=offset)
    stream.idle(400)
    words, valid = stream.build()
    result = chain.run(list(words), valid, width=chain.design_width())
    if len(result.packets) != 1:
        return None, []
    packet = result.packets[0]
    rows = []
    for block, window in zip(packet.blocks, packet.windows):
        index = len(rows)
        sent = placed.packet.symbols[index]
        out = np.asarray(block) / OUTPUT_UNIT
        gain = np.real(np.vdot(sent, out)) / np.real(np.vdot(sent, sent))
        rows.append((window.drift / 256.0, reference.evm_db(out, sent), gain, edge_share(out - sent)))
    return field_offset(placed, packet.phase), rows


def main():
    parser = argparse.ArgumentParser(description="window EVM against residual drift")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--span", type=int, default=tx.PULSE_SPAN, help="pulse span in chips")
    parser.add_argument("--windows", action="store_true", help="print every window")
    args = parser.parse_args()
    cases = [(roll_off, args.span, offset) for roll_off in ROLL_OFFS for offset in OFFSETS]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(packet_windows, cases)

    print(f"flat channel, no noise, level {tx.NOMINAL_LEVEL:g}, {PPM:+g} ppm (carrier and chips), "
          f"{BLOCKS} blocks, QPSK, W = {chain.design_width()}, pulse span {args.span} chips")
    print(f"{'roll-off':>8} {'offset':>6} {'field':>6}  EVM dB (gain) for |residual| in chips "
          + " ".join(f"{low:.1f}-{high:.1f}" for low, high in zip(BINS, BINS[1:])))
    for (roll_off, _, offset), (field, rows) in zip(cases, results):
        if field is None:
            print(f"{roll_off:8.2f} {offset:6.2f}  packet lost")
            continue
        cells = []
        for low, high in zip(BINS, BINS[1:]):
            chosen = [row for row in rows if low <= abs(row[0]) < high]
            if not chosen:
                cells.append(f"{'-':>13}")
                continue
            evm = 10.0 * np.log10(np.mean([10.0 ** (row[1] / 10.0) for row in chosen]))
            gain = np.mean([row[2] for row in chosen])
            cells.append(f"{evm:6.1f} ({gain:4.2f})")
        worst = max(row[1] for row in rows)
        print(f"{roll_off:8.2f} {offset:6.2f} {field:+6.2f}  " + " ".join(cells) + f"  worst {worst:.1f}")
        if args.windows:
            for drift, evm, gain, share in rows:
                print(f"{'':22} {drift:+.3f} {evm:6.1f} {gain:5.2f} {share:5.2f}")
    print("offset: chip 0 in samples. field: sampling offset of the estimation field in chips. "
          f"Window columns: residual drift (chips), EVM (dB), gain, error share at {EDGE:g} to 0.5 "
          "of the chip rate.")


if __name__ == "__main__":
    main()
