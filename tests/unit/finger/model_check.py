#!/usr/bin/env python3
"""Recompute a traced unit run of rake_finger with the reference model.

The unit bench, run with +trace, prints the user state at each slot start,
every bf_ beat, and each weight update with its decision. Here the model's
own despreading, beamforming and update arithmetic redo them, so the bench's
expectations and the partition's beats are both held to the model.
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import codes   # noqa: E402
import finger  # noqa: E402

SEED = 1
MASK32 = 0xFFFFFFFF


def sample_value(half_chip):
    """The bench's sample hash, in 32-bit arithmetic."""
    value = (half_chip * 0x9E3779B1 + SEED * 0x85EBCA77) & MASK32
    value ^= value >> 15
    value = (value * 0x2C1B3C6D) & MASK32
    value ^= value >> 12
    value = (value * 0x297A2D39) & MASK32
    value ^= value >> 15
    return value


class ChipWords:
    def __getitem__(self, chip):
        return (sample_value(2 * chip + 1) << 32) | sample_value(2 * chip)


def weights_of(word_0, word_1):
    return finger.unpack_weights(word_0 & finger.MASK_48) + finger.unpack_weights(word_1 & finger.MASK_48)


def main(path):
    slots = []
    beats = []
    updates = []
    with open(path) as log:
        for line in log:
            parts = line.split()
            if not parts:
                continue
            if parts[0] == "SLOT":
                slots.append((int(parts[1]), int(parts[2]), int(parts[3]),
                              [int(word, 16) for word in parts[4:8]]))
            elif parts[0] == "BEAT":
                beats.append((int(parts[1]), int(parts[2])))
            elif parts[0] == "UPDATE":
                updates.append([len(slots)] + [int(part) for part in parts[1:6]]
                               + [int(parts[6], 16), int(parts[7], 16)])
            elif parts[0] == "UPDATED":
                updates[-1].append((int(parts[2], 16), int(parts[3], 16)))

    chip_words = ChipWords()
    walsh_of_slot = {}
    misses = 0
    checked_beats = 0
    for number, (slot, enabled, fill, words) in enumerate(slots):
        user = slot % 64
        period = slot // 64
        delay = (words[0] >> 48) & 0x7FF
        slot_beats = beats[64 * number:64 * number + 64]
        valid = bool(enabled) and finger.window_valid(fill, delay)
        if not valid:
            if not enabled and any(beat != (0, 0) for beat in slot_beats):
                print(f"slot {slot}: a disabled user sent data")
                misses += 1
            continue
        states = (words[2] & finger.MASK_LONG, (words[1] >> 48) & finger.MASK_PN,
                  (words[2] >> 42) & finger.MASK_PN)
        chips, _ = codes.run_codes(*states[:1], words[3] & finger.MASK_LONG, *states[1:],
                                   finger.CHIPS_PER_SYMBOL)
        walsh = finger.despread(chip_words, period, delay, chips)
        walsh_of_slot[number] = walsh
        expected = finger.beamform(walsh, weights_of(words[0], words[1]))
        if expected != slot_beats:
            print(f"slot {slot}: beats differ from the model")
            misses += 1
        checked_beats += len(slot_beats)

    # an update uses the last slot that wrote its user's region
    for seen, user, index, error_re, error_im, mu, word_0, word_1, after in updates:
        number = max(n for n in range(seen) if slots[n][0] % 4 == user % 4)
        walsh = walsh_of_slot.get(number)
        if slots[number][0] % 64 != user or walsh is None:
            print(f"update of user {user}: its region holds another slot")
            misses += 1
            continue
        new = finger.lms_weights(walsh, weights_of(word_0, word_1), index, (error_re, error_im), mu)
        if new != weights_of(*after):
            print(f"update of user {user}: weights differ from the model")
            misses += 1

    print(f"model check: {checked_beats} beats and {len(updates)} updates compared, {misses} misses")
    return 1 if misses or not checked_beats or not updates else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
