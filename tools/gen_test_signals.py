#!/usr/bin/env python3
# ============================================================================
# gen_test_signals.py
# NR SSB test waveforms for the band inputs
# ============================================================================
"""Write the band test waveforms of Liard-CSM into tests/cases/.

Run from the repository root:  python3 tools/gen_test_signals.py

Each case has four bands, one file per band, and two metadata files.  Every
file starts with a comment line naming this script.

<case>_band<p>.hex
    One input sample per line for $readmemh, six hex digits {i[11:0], q[11:0]}
    (two's complement).  Line n (from 0) is the n-th strobe after the
    partition is enabled.

<case>_meta.svh
    localparam lines with the case name as prefix, for `include in a bench.

<case>_meta.hex
    The same numbers as 32-bit words for $readmemh (negative values in two's
    complement), so that a bench can pick the case at run time:

    ====== ==================================================================
    Word   Content
    ====== ==================================================================
    0      format version (1)
    1      input samples per band file
    2      NUM_HYP the case was written for
    3      number of cells (at most 16)
    4+4p   band p: raster offset of the SSB centre from the band centre, Hz
    5+4p   band p: NCO frequency word, round(offset / 30.72 MHz x 2^32)
    6+4p   band p: half-frame start, input sample index in the file
    7+4p   band p: noise power, centi-dB of LSB^2
    20+8c  cell c: band
    21+8c  cell c: PCI
    22+8c  cell c: SSB index
    23+8c  cell c: power, centi-dB of LSB^2
    24+8c  cell c: frequency offset from the raster point, Hz
    25+8c  cell c: timing, input samples after the band's half-frame start
    26+8c  cell c: 1 when word 27+8c is at most 4, so the cell is an SSB at
           the reset SSB_TOLERANCE
    27+8c  cell c: least SSB_TOLERANCE at which the cell is an SSB,
           ceil(|timing| / 16) + 1 (the PSS peak lies within one decimated
           sample of its nominal position); a cell is off every SSB position
           at any smaller value
    ====== ==================================================================

Word 27+8c was reserved (0) before; the layout and format version 1 are
otherwise unchanged.

Signal definitions:

* Sample rate 30.72 Msps, 15 kHz subcarriers, 2048-point IFFT, cyclic prefix
  160 samples for symbols 0 and 7 of each half subframe and 144 otherwise.
* Case A SSB start symbols 2, 8, 16, 22 (L = 4).  A cell's SSB with index i
  occupies symbols s_i to s_i + 3 of a half frame that starts at the band's
  half-frame start plus the cell's timing.
* SSB subcarrier n (0..239) is placed at (n - 120) x 15 kHz from the raster
  point.  PSS (TS 38.211 7.4.2.2) in symbol 0 and SSS (7.4.2.3) in symbol 2
  on n = 56..182; PBCH and its DM-RS are random QPSK on n = 0..239 in
  symbols 1 and 3 and on n = 0..47 and 192..239 in symbol 2.  Every RE has
  the same energy.
* Cell power P (dB of LSB^2) is the mean |x|^2 of a symbol with all 240
  SSB subcarriers.  The PSS and SSS symbols carry 127/240 of it.
* Noise is complex white Gaussian over the full 30.72 MHz, mean |n|^2 given
  in dB of LSB^2.
* An edge cell (case sss_edge) keeps only its PSS. Its SSS symbol is
  replaced by tones on one SSS segment that drive the segment sums of two
  NID1 values just beyond the 16-bit range of the search, at a raster
  offset of 0 so that the mixer passes the samples unchanged.
* The composite is rounded to integers and must fit 12 bits.  Levels are
  chosen so that the composite rms is at least 12 dB below full scale
  (2047) and no sample clips.  The script stops if one does.
"""

import argparse
import pathlib
import re

import numpy as np

SAMPLE_RATE = 30.72e6
FFT_SIZE = 2048
SUBCARRIER_SPACING = 15e3
DECIMATION = 16
SSB_START_SYMBOLS = (2, 8, 16, 22, 30, 36, 44, 50)
HYPOTHESIS_STEP = 7.5e3
FULL_SCALE = 2047
MINIMUM_BACKOFF_DB = 12.0
LEAD_SAMPLES = 4800
TAIL_DECIMATED = 480
FORMAT_VERSION = 1
MAX_CELLS = 16
SSB_TOLERANCE_RESET = 4
SSB_TOLERANCE_MAX = 255

GENERATOR = "tools/gen_test_signals.py"
COMMAND = "python3 tools/gen_test_signals.py"


# ----------------------------------------------------------------------------
# Sequences of TS 38.211 7.4.2
# ----------------------------------------------------------------------------

def pss_sequence(nid2):
    x = [0, 1, 1, 0, 1, 1, 1]
    for i in range(127 - 7):
        x.append((x[i + 4] + x[i]) % 2)
    return np.array([1 - 2 * x[(n + 43 * nid2) % 127] for n in range(127)], dtype=float)


def sss_sequence(nid1, nid2):
    x0 = [1, 0, 0, 0, 0, 0, 0]
    x1 = [1, 0, 0, 0, 0, 0, 0]
    for i in range(127 - 7):
        x0.append((x0[i + 4] + x0[i]) % 2)
        x1.append((x1[i + 1] + x1[i]) % 2)
    m0 = 15 * (nid1 // 112) + 5 * nid2
    m1 = nid1 % 112
    return np.array([(1 - 2 * x0[(n + m0) % 127]) * (1 - 2 * x1[(n + m1) % 127])
                     for n in range(127)], dtype=float)


# ----------------------------------------------------------------------------
# Frame timing
# ----------------------------------------------------------------------------

def symbol_start_decimated(symbol):
    within = symbol % 7
    start = 960 * (symbol // 7)
    if within != 0:
        start += 138 + 137 * (within - 1)
    return start


def cyclic_prefix(symbol):
    return 160 if symbol % 7 == 0 else 144


def pss_peak_position(ssb_index):
    return symbol_start_decimated(SSB_START_SYMBOLS[ssb_index]) + 9 + 127


# ----------------------------------------------------------------------------
# Waveforms
# ----------------------------------------------------------------------------

def random_qpsk(rng, count):
    bits = rng.integers(0, 2, size=(count, 2))
    return ((1 - 2 * bits[:, 0]) + 1j * (1 - 2 * bits[:, 1])) / np.sqrt(2)


def ssb_grid(rng, pci, ssb_index):
    nid1 = pci // 3
    nid2 = pci % 3
    grid = np.zeros((4, 240), dtype=complex)
    grid[0, 56:183] = pss_sequence(nid2)
    grid[1, :] = random_qpsk(rng, 240)
    grid[2, 0:48] = random_qpsk(rng, 48)
    grid[2, 56:183] = sss_sequence(nid1, nid2)
    grid[2, 192:240] = random_qpsk(rng, 48)
    grid[3, :] = random_qpsk(rng, 240)
    return grid


def cell_waveform(rng, cell, length, half_frame_start, raster_hz):
    grid = ssb_grid(rng, cell["pci"], cell["ssb"])
    if "edge" in cell:
        grid[1:, :] = 0.0
    amplitude = np.sqrt(10.0 ** (cell["power_db"] / 10.0) / 240.0)
    first_symbol = SSB_START_SYMBOLS[cell["ssb"]]
    frame_start = half_frame_start + cell["timing"]
    waveform = np.zeros(length, dtype=complex)

    for offset in range(4):
        symbol = first_symbol + offset
        bins = np.zeros(FFT_SIZE, dtype=complex)
        subcarrier = np.arange(240) - 120
        bins[subcarrier % FFT_SIZE] = grid[offset]
        useful = np.fft.ifft(bins) * FFT_SIZE * amplitude
        prefix = cyclic_prefix(symbol)
        samples = np.concatenate([useful[FFT_SIZE - prefix:], useful])
        start = frame_start + DECIMATION * symbol_start_decimated(symbol)
        if start < 0 or start + len(samples) > length:
            raise SystemExit(f"cell {cell} does not fit the file")
        waveform[start:start + len(samples)] += samples

    index = np.arange(length)
    phase = rng.uniform(0.0, 2.0 * np.pi)
    if "edge" in cell:
        phase = 0.0
    frequency = raster_hz + cell["frequency_hz"]
    return waveform * np.exp(1j * (2.0 * np.pi * frequency / SAMPLE_RATE * index + phase))


def frequency_word(raster_hz):
    return int(round(raster_hz / SAMPLE_RATE * 2.0 ** 32)) % (1 << 32)


# ----------------------------------------------------------------------------
# SSS segment sums at the edge of 16 bits
# ----------------------------------------------------------------------------

# The search holds each segment sum of the capture bins Y / 16 in 16 bits.
# An edge cell replaces its SSS symbol by tones on the bins of one segment
# where the SSS of NID1 a and NID1 b differ in sign, plus one bin where they
# agree. The imaginary segment sums of a and b are then just beyond -32768
# and +32767, with a's larger in magnitude, so a has the larger exact metric.
# The tones run on across the neighbouring symbols, so that the capture holds
# whole periods and no other bin is lit. The levels are set through the
# arithmetic of the front end at FREQUENCY 0, where the mixer passes the
# samples unchanged.
EDGE_LEAD = 24
GROUP_DELAY = 105.5
EDGE_TARGET_A = 32768 + 40
EDGE_TARGET_B = 32768 + 16
HALFBAND_TAPS = (92, -153, -435, 626, 671, -1852, -116, 3900, -2491, -6985, 10473, 25308)


def wrap28(value):
    value &= (1 << 28) - 1
    return value - (1 << 28) if value >= (1 << 27) else value


def decimate_real(samples):
    taps = [HALFBAND_TAPS[k] if k <= 11 else HALFBAND_TAPS[22 - k] for k in range(23)]
    integrators = [0] * 5
    delays = [0] * 5
    history = [0] * 23
    output = []
    for count, sample in enumerate(samples, start=1):
        integrators[0] = wrap28(integrators[0] + ((int(sample) * 8191 + 4096) >> 13))
        for stage in range(1, 5):
            integrators[stage] = wrap28(integrators[stage] + integrators[stage - 1])
        if count % 8:
            continue
        value = integrators[4]
        for stage in range(5):
            delays[stage], value = value, wrap28(value - delays[stage])
        value = ((value + 16384) >> 15) & 0x1FFF
        history = [value - 8192 if value >= 4096 else value] + history[:-1]
        if count % 16:
            continue
        total = sum(tap * old for tap, old in zip(taps, history))
        output.append(max(-2048, min(2047, (total + 16384) >> 15)))
    return np.array(output, dtype=float)


def decimate(samples):
    return decimate_real(samples.real) + 1j * decimate_real(samples.imag)


def pss_reference(nid2):
    bins = np.zeros(128, dtype=complex)
    bins[(np.arange(127) - 64) % 128] = pss_sequence(nid2)
    useful = np.fft.ifft(bins)
    return np.where(useful.real >= 0, 1.0, -1.0) + 1j * np.where(useful.imag >= 0, 1.0, -1.0)


def edge_sums(decimated, edge, nominal):
    reference = np.conj(pss_reference(edge["nid2"]))
    power = {n: abs(np.sum(decimated[n - 128:n] * reference)) ** 2 for n in range(nominal - 2, nominal + 3)}
    peak = max(power, key=power.get)
    capture = decimated[peak + 146:peak + 274]
    bins = np.fft.fft(capture) / 16.0
    sums = []
    for nid1 in (edge["a"], edge["b"]):
        sequence = sss_sequence(nid1, edge["nid2"])
        segment = range(16 * edge["segment"], min(16 * edge["segment"] + 16, 127))
        sums.append(sum(bins[(m - 64) % 128] * sequence[m] for m in segment))
    return sums


def edge_tones(edge, amplitude, common, turn, index, reference_index):
    first = sss_sequence(edge["a"], edge["nid2"])
    second = sss_sequence(edge["b"], edge["nid2"])
    tones = np.zeros(len(index), dtype=complex)
    for m in range(16 * edge["segment"], min(16 * edge["segment"] + 16, 127)):
        level = amplitude if first[m] != second[m] else common
        tones += -1j * level * first[m] * np.exp(2j * np.pi * (m - 64) * (index - reference_index) / FFT_SIZE)
    return tones * np.exp(1j * turn)


def add_sss_edge(composite, edge_cell, half_frame_start):
    edge = edge_cell["edge"]
    frame_start = half_frame_start + edge_cell["timing"]
    symbol = SSB_START_SYMBOLS[edge_cell["ssb"]] + 2
    reference_index = frame_start + DECIMATION * symbol_start_decimated(symbol) + cyclic_prefix(symbol)
    index = np.arange(reference_index - 600, reference_index + FFT_SIZE + 400)
    enable_line = half_frame_start + DECIMATION * (symbol_start_decimated(SSB_START_SYMBOLS[edge_cell["ssb"]]) - EDGE_LEAD)
    nominal = int(round(pss_peak_position(edge_cell["ssb"]) - symbol_start_decimated(SSB_START_SYMBOLS[edge_cell["ssb"]])
                        + EDGE_LEAD + (edge_cell["timing"] + 1 + GROUP_DELAY) / DECIMATION))

    def sums(amplitude, common, turn):
        trial = composite.copy()
        trial[index] += edge_tones(edge, amplitude, common, turn, index, reference_index)
        trial = np.round(trial.real) + 1j * np.round(trial.imag)
        return edge_sums(decimate(trial[enable_line:index[-1]]), edge, nominal)

    # The imaginary sums are linear in the two levels. The turn cancels the
    # phase that the front end's delay leaves on the segment, so that the
    # real sums, which must square alike for a and b, stay small.
    amplitude, common, turn = 250.0, 0.0, 0.0
    for _ in range(3):
        base = sums(amplitude, common, turn)
        turn -= np.angle(base[0] * 1j)
        base = np.array([value.imag for value in sums(amplitude, common, turn)])
        step_amplitude = np.array([value.imag for value in sums(amplitude + 10.0, common, turn)]) - base
        step_common = np.array([value.imag for value in sums(amplitude, common + 10.0, turn)]) - base
        matrix = np.array([step_amplitude, step_common]).T / 10.0
        error = np.array([-EDGE_TARGET_A, EDGE_TARGET_B]) - base
        amplitude, common = np.array([amplitude, common]) + np.linalg.solve(matrix, error)
    final = sums(amplitude, common, turn)
    if (final[0].imag > -EDGE_TARGET_A + 4 or final[1].imag < EDGE_TARGET_B - 4
            or abs(final[0].real) > 64 or abs(final[1].real) > 64):
        raise SystemExit(f"edge cell {edge_cell['pci']}: segment sums {final} missed their targets")
    composite[index] += edge_tones(edge, amplitude, common, turn, index, reference_index)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def cell(pci, ssb, power_db, frequency_hz=0, timing=0):
    return {"pci": pci, "ssb": ssb, "power_db": power_db, "frequency_hz": frequency_hz,
            "timing": timing}


def edge_cell(nid2, segment, first, second, power_db, timing):
    return dict(cell(3 * first + nid2, 0, power_db, 0, timing),
                edge={"nid2": nid2, "segment": segment, "a": first, "b": second})


def band(raster_hz, noise_db, cells):
    return {"raster_hz": raster_hz, "noise_db": noise_db, "cells": cells}


def hypothesis_offsets(num_hyp):
    centres = [(h - (num_hyp - 1) / 2.0) * HYPOTHESIS_STEP for h in range(num_hyp)]
    points = set(centres)
    for left, right in zip(centres, centres[1:]):
        points.add((left + right) / 2.0)
    points.add(centres[0] - HYPOTHESIS_STEP / 2.0)
    points.add(centres[-1] + HYPOTHESIS_STEP / 2.0)

    # +-7.5 kHz are already among the points from NUM_HYP 2 on; with one
    # hypothesis they test the residual offset of a full hypothesis step
    points.add(-HYPOTHESIS_STEP)
    points.add(HYPOTHESIS_STEP)
    return sorted(points)


def least_tolerance(timing):
    return -(-abs(timing) // DECIMATION) + 1


def build_cases(num_hyp):
    cases = {}

    # four bands of two or three cells, one pair sharing a capture
    cases["workload"] = [
        band(4_350_000, 36.0, [cell(0, 0, 50.0, 420),
                               cell(17, 1, 47.0, -1_250, 8)]),
        band(-6_150_000, 36.0, [cell(301, 0, 48.0, -600, -40),
                                cell(122, 1, 42.0, 1_500, 24)]),
        band(1_050_000, 34.0, [cell(501, 0, 49.0, 300),
                               cell(97, 0, 46.0, 300, 32),
                               cell(335, 1, 45.0, -900, -48)]),
        band(-2_400_000, 38.0, [cell(1007, 0, 46.0, 0, 8),
                                cell(63, 1, 52.0, 2_000)]),
    ]

    # hypothesis centres, midpoints and outer edges, two SSB indices per band
    offsets = hypothesis_offsets(num_hyp)
    per_band = (len(offsets) + 3) // 4
    if per_band > 3:
        raise SystemExit(f"NUM_HYP {num_hyp} needs more than three SSB positions per band")
    bands = [[] for _ in range(4)]
    for number, offset in enumerate(offsets):
        target = number % 4
        ssb = number // 4
        pci = 3 * (40 + 23 * number) + number % 3
        bands[target].append(cell(pci, ssb, 48.0, int(round(offset)), 0))
    rasters = (2_850_000, -4_750_000, 650_000, -1_200_000)
    cases["hypotheses"] = [band(rasters[p], 36.0, bands[p]) for p in range(4)]

    # colliding timings
    cases["collisions"] = [
        band(3_300_000, 36.0, [cell(3 * 100 + 0, 0, 48.0, 0, 0),
                               cell(3 * 210 + 1, 0, 48.0, 0, 2 * DECIMATION)]),
        band(-5_000_000, 36.0, [cell(3 * 12 + 2, 0, 48.0, 0, 0),
                                cell(3 * 77 + 0, 0, 48.0, 0, 1_536)]),
        band(750_000, 36.0, [cell(3 * 150 + 1, 0, 50.0, 0, 0),
                             cell(3 * 290 + 1, 0, 44.0, 0, 3 * DECIMATION)]),
        band(-3_050_000, 36.0, [cell(3 * 45 + 0, 0, 50.0, 0, 0),
                                cell(3 * 301 + 2, 0, 40.0, 0, DECIMATION)]),
    ]

    # strongest peak at the start of the detection window
    cases["peak_early"] = [
        band(2_200_000, 30.0, [cell(3 * 88 + 0, 0, 52.0, 0, 0)]),
        band(-1_650_000, 30.0, [cell(3 * 5 + 2, 1, 52.0, 1_200, 0)]),
        band(5_400_000, 30.0, [cell(3 * 200 + 1, 0, 40.0, 0, -100 * DECIMATION),
                               cell(3 * 201 + 0, 0, 52.0, 0, 0)]),
        band(-7_000_000, 20.0, []),
    ]

    # low-level noise only
    cases["noise_only"] = [
        band(4_000_000, 20.0, []),
        band(-4_000_000, 10.0, []),
        band(1_500_000, 0.0, []),
        band(-1_500_000, 30.0, []),
    ]

    # Crowded captures on the collisions rasters. Bands 2 and 3 each have four
    # cells within 3 samples, and the weakest is the second of NID2 0, so it
    # arrives second and is searched last.
    cases["crowd"] = [
        band(3_300_000, 36.0, []),
        band(-5_000_000, 36.0, []),
        band(750_000, 36.0, [cell(3 * 75 + 0, 0, 47.0, 0, 0),
                             cell(3 * 305 + 0, 0, 44.0, 0, 3 * DECIMATION),
                             cell(3 * 40 + 1, 0, 46.5, 0, DECIMATION),
                             cell(3 * 200 + 2, 0, 46.0, 0, 2 * DECIMATION)]),
        band(-3_050_000, 36.0, [cell(3 * 70 + 0, 0, 47.0, 0, 0),
                                cell(3 * 311 + 0, 0, 43.0, 0, 3 * DECIMATION),
                                cell(3 * 122 + 1, 0, 46.5, 0, DECIMATION),
                                cell(3 * 240 + 2, 0, 46.0, 0, 2 * DECIMATION)]),
    ]

    # SSS segment sums just beyond the 16-bit range, one pair of NID1 values
    # per band, at a timing that puts the capture within 1/32 of a sample of
    # the SSS symbol
    cases["sss_edge"] = [
        band(0, 0.0, [edge_cell(1, 3, 151, 301, 48.0, 6)]),
        band(0, 0.0, [edge_cell(0, 5, 9, 173, 48.0, 6)]),
        band(0, 0.0, [edge_cell(0, 5, 109, 215, 48.0, 6)]),
        band(0, 0.0, [edge_cell(0, 5, 80, 112, 48.0, 6)]),
    ]

    # Three timings 9 samples apart, one NID2 each, so that no two share a
    # capture, on the collisions rasters. Every RE is 20 LSB, so that the
    # three SSBs, which overlap, fit 12 bits without clipping.
    power = 10.0 * np.log10(240 * 20.0 ** 2)
    cases["timings"] = [
        band(3_300_000, 0.0, [cell(165, 0, power, 0, 0),
                              cell(31, 0, power, 0, 9 * DECIMATION),
                              cell(236, 0, power, 0, 18 * DECIMATION)]),
        band(-5_000_000, 36.0, []),
        band(750_000, 36.0, []),
        band(-3_050_000, 36.0, []),
    ]

    # Clean cells 8 samples apart, one NID2 each, so that no two share a
    # capture and one window holds them all, in noise of 1 LSB: two cells on
    # band 0 for L = 8 and three on band 1 for L = 4. Each sends SSB 0, which
    # a bench plays at every SSB index. Every RE is 20 LSB, as in the timings
    # case, since at 40 LSB the overlapping SSBs clip.
    power = 10.0 * np.log10(240 * 20.0 ** 2)
    cases["turns"] = [
        band(3_300_000, 0.0, [cell(30, 0, power, 0, 0),
                              cell(394, 0, power, 0, 8 * DECIMATION)]),
        band(-5_000_000, 0.0, [cell(918, 0, power, 0, 0),
                               cell(97, 0, power, 0, 8 * DECIMATION),
                               cell(449, 0, power, 0, 16 * DECIMATION)]),
        band(750_000, 36.0, []),
        band(-3_050_000, 36.0, []),
    ]

    # Three clean cells at one SSB position in noise of 1 LSB, the outer two
    # more than 4 samples apart, so that the middle one (NID2 0), which
    # arrives first, shares a capture with one of them and not the other.
    # Band 0 peaks 0, 3 and 7 samples after the position, band 1 (played at
    # SSB index 3) 0, 4 and 5. Every RE is 20 LSB, since at 40 LSB the
    # back-off falls below its limit.
    power = 10.0 * np.log10(240 * 20.0 ** 2)
    cases["beside"] = [
        band(3_300_000, 0.0, [cell(539, 0, power, 0, 0),
                              cell(897, 0, power, 0, 3 * DECIMATION),
                              cell(85, 0, power, 0, 7 * DECIMATION)]),
        band(-5_000_000, 0.0, [cell(595, 0, power, 0, 0),
                               cell(306, 0, power, 0, 4 * DECIMATION),
                               cell(818, 0, power, 0, 5 * DECIMATION)]),
        band(750_000, 36.0, []),
        band(-3_050_000, 36.0, []),
    ]

    # Four clean cells at one SSB position in noise of 1 LSB, a chain of
    # three timings within 6 samples and a fourth beyond them. Band 0 (played
    # at SSB index 1) peaks 0, 3, 6 and 18 samples after the position, band 1
    # (played at SSB index 3) 0, 4, 6 and 16. The middle timing and the
    # fourth share NID2 0. Every RE is 25 LSB, since at 26 LSB and above the
    # four overlapping SSBs clip.
    power = 10.0 * np.log10(240 * 25.0 ** 2)
    cases["chain"] = [
        band(3_300_000, 0.0, [cell(944, 0, power, 0, 0),
                              cell(39, 0, power, 0, 3 * DECIMATION),
                              cell(298, 0, power, 0, 6 * DECIMATION),
                              cell(309, 0, power, 0, 18 * DECIMATION)]),
        band(-5_000_000, 0.0, [cell(917, 0, power, 0, 0),
                               cell(888, 0, power, 0, 4 * DECIMATION),
                               cell(871, 0, power, 0, 6 * DECIMATION),
                               cell(864, 0, power, 0, 16 * DECIMATION)]),
        band(750_000, 36.0, []),
        band(-3_050_000, 36.0, []),
    ]
    return cases


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def header_line(comment):
    return f"{comment} Generated by {GENERATOR}; regenerate with: {COMMAND}\n"


def banner(name, description):
    rule = "// " + "=" * 76 + "\n"
    return rule + f"// {name}\n// {description}\n" + rule


def twos(value):
    return int(value) & 0xFFFFFFFF


def write_case(directory, name, bands, num_hyp, seed):
    rng = np.random.default_rng(seed)
    cells = [dict(c, band=p) for p, b in enumerate(bands) for c in b["cells"]]
    if len(cells) > MAX_CELLS:
        raise SystemExit(f"case {name}: more than {MAX_CELLS} cells")

    # length and half-frame start
    half_frame_start = LEAD_SAMPLES - DECIMATION * symbol_start_decimated(SSB_START_SYMBOLS[0])
    earliest = min([c["timing"] for c in cells] + [0])
    half_frame_start -= min(earliest, 0)
    latest = max([DECIMATION * (pss_peak_position(c["ssb"]) + TAIL_DECIMATED) + c["timing"]
                  for c in cells] + [DECIMATION * (pss_peak_position(0) + TAIL_DECIMATED)])
    length = int(np.ceil((half_frame_start + latest) / 4096.0)) * 4096

    for p, b in enumerate(bands):
        composite = np.zeros(length, dtype=complex)
        for c in b["cells"]:
            composite += cell_waveform(rng, c, length, half_frame_start, b["raster_hz"])
        noise_power = 10.0 ** (b["noise_db"] / 10.0)
        composite += np.sqrt(noise_power / 2.0) * (rng.standard_normal(length)
                                                    + 1j * rng.standard_normal(length))
        for c in b["cells"]:
            if "edge" in c:
                if b["raster_hz"] != 0:
                    raise SystemExit(f"case {name}: edge cells need a raster offset of 0")
                add_sss_edge(composite, c, half_frame_start)

        # quantize
        rms = np.sqrt(np.mean(np.abs(composite) ** 2) / 2.0)
        peak_rms = np.sqrt(np.max(np.abs(composite) ** 2) / 2.0)
        if peak_rms > 0 and 20.0 * np.log10(FULL_SCALE / max(rms, 1e-9)) < MINIMUM_BACKOFF_DB:
            raise SystemExit(f"case {name} band {p}: back-off below {MINIMUM_BACKOFF_DB} dB")
        i = np.round(composite.real).astype(np.int64)
        q = np.round(composite.imag).astype(np.int64)
        clipped = np.sum((i > FULL_SCALE) | (i < -FULL_SCALE - 1) | (q > FULL_SCALE) | (q < -FULL_SCALE - 1))
        if clipped:
            raise SystemExit(f"case {name} band {p}: {clipped} samples clip")

        path = directory / f"{name}_band{p}.hex"
        with open(path, "w") as out:
            out.write(header_line("//"))
            out.write(f"// case {name}, band {p}: {length} samples {{i[11:0], q[11:0]}} at 30.72 Msps\n")
            words = ((i & 0xFFF) << 12) | (q & 0xFFF)
            out.write("\n".join(f"{w:06x}" for w in words))
            out.write("\n")

    # metadata words
    words = [FORMAT_VERSION, length, num_hyp, len(cells)]
    for b in bands:
        words += [twos(b["raster_hz"]), frequency_word(b["raster_hz"]), twos(half_frame_start),
                  twos(round(100 * b["noise_db"]))]
    for c in cells:
        tolerance = least_tolerance(c["timing"])
        if tolerance > SSB_TOLERANCE_MAX:
            raise SystemExit(f"case {name}: cell {c['pci']} is off its SSB position at every tolerance")
        on_position = 1 if tolerance <= SSB_TOLERANCE_RESET else 0
        words += [c["band"], c["pci"], c["ssb"], twos(round(100 * c["power_db"])),
                  twos(c["frequency_hz"]), twos(c["timing"]), on_position, tolerance]
    with open(directory / f"{name}_meta.hex", "w") as out:
        out.write(header_line("//"))
        out.write("\n".join(f"{w:08x}" for w in words))
        out.write("\n")

    # metadata include
    prefix = name.upper()
    count = max(len(cells), 1)

    def array(values, size=count):
        padded = list(values) + [0] * (size - len(values))
        return "'{" + ", ".join(str(v) for v in padded) + "}"

    lines = [banner(f"{name}_meta.svh", f"Case {name} metadata, generated by {GENERATOR}"),
             header_line("//"),
             f"localparam int {prefix}_SAMPLES   = {length};\n",
             f"localparam int {prefix}_NUM_HYP   = {num_hyp};\n",
             f"localparam int {prefix}_CELLS     = {len(cells)};\n",
             "\n// per band\n",
             f"localparam int          {prefix}_RASTER_HZ  [4] = {array([b['raster_hz'] for b in bands], 4)};\n",
             f"localparam logic [31:0] {prefix}_FREQUENCY  [4] = '{{"
             + ", ".join(f"32'h{frequency_word(b['raster_hz']):08x}" for b in bands) + "};\n",
             f"localparam int          {prefix}_HALF_FRAME [4] = {array([half_frame_start] * 4, 4)};\n",
             f"localparam int          {prefix}_NOISE_CDB  [4] = {array([round(100 * b['noise_db']) for b in bands], 4)};\n",
             "\n// per cell (one entry when the case has none)\n"]
    fields = [("BAND", "band"), ("PCI", "pci"), ("SSB", "ssb"), ("FREQUENCY_HZ", "frequency_hz"),
              ("TIMING", "timing")]
    for label, key in fields:
        lines.append(f"localparam int {prefix}_CELL_{label:<12} [{count}] = {array([c[key] for c in cells])};\n")
    lines.append(f"localparam int {prefix}_CELL_POWER_CDB    [{count}] = "
                 f"{array([round(100 * c['power_db']) for c in cells])};\n")
    lines.append(f"localparam int {prefix}_CELL_TOLERANCE    [{count}] = "
                 f"{array([least_tolerance(c['timing']) for c in cells])};\n")
    with open(directory / f"{name}_meta.svh", "w") as out:
        out.writelines(lines)

    return length, len(cells)


def read_num_hyp(root):
    text = (root / "rtl" / "csm_pkg.sv").read_text()
    match = re.search(r"parameter\s+int\s+NUM_HYP\s*=\s*(\d+)", text)
    if not match:
        raise SystemExit("NUM_HYP not found in rtl/csm_pkg.sv")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", default=".", help="repository root")
    parser.add_argument("--case", action="append", help="write only this case (repeatable)")
    arguments = parser.parse_args()

    root = pathlib.Path(arguments.root)
    directory = root / "tests" / "cases"
    directory.mkdir(parents=True, exist_ok=True)
    num_hyp = read_num_hyp(root)
    cases = build_cases(num_hyp)

    for seed, (name, bands) in enumerate(cases.items()):
        if arguments.case and name not in arguments.case:
            continue
        length, cells = write_case(directory, name, bands, num_hyp, 1000 + seed)
        print(f"{name}: {length} samples per band, {cells} cells")


if __name__ == "__main__":
    main()
