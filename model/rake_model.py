"""Bit-exact reference model of rake_top with its four rake_finger partitions.

The model steps through slots rather than cycles. The front end is paired
into chip words first (frontend.py), then every slot runs in all four fingers
from the state stored for its user, the top combines the fingers and decides,
and the decision updates the weights before the user's next slot.
"""

from dataclasses import dataclass, field

import codes
import combine
import finger
from finger import Finger, Region
from frontend import SLOTS_PER_PERIOD

FINGERS = 4

ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_REF = 0x008
ADDR_US_CMD = 0x028

ID_VALUE = 0x5241_4B45


def us_command(addr, finger_index=0, broadcast=False, fields=0, read=False):
    """A US_CMD value."""
    return (addr | (finger_index << 12) | (int(broadcast) << 14)
            | (fields << 16) | (int(read) << 31))


@dataclass
class FingerSlot:
    enabled: bool
    valid: bool
    weights: list = None
    walsh: list = None
    beams: list = None
    updated_weights: list = None


@dataclass
class Result:
    spectrum: list
    index: int
    soft: list
    raw_error: tuple
    error: tuple
    sb_data: int


@dataclass
class SlotRecord:
    slot: int                      # counted from cycle 0
    user: int
    fingers: list = field(default_factory=list)
    result: Result = None

    @property
    def period(self):
        return self.slot // SLOTS_PER_PERIOD


class RakeModel:
    def __init__(self):
        self.fingers = [Finger() for _ in range(FINGERS)]
        self.sb_shift = 8
        self.err_shift = 8
        self.reference = 0
        self.updates = 0

    # APB
    def write_register(self, addr, data):
        if addr == ADDR_CTRL:
            self.sb_shift = data & 0xF
            self.err_shift = (data >> 4) & 0xF
        elif addr == ADDR_REF:
            self.reference = finger.signed(data, 24)
        elif addr == ADDR_US_CMD:
            raise ValueError("use us_access for US_CMD")

    def us_access(self, command, data=0):
        """One US_CMD access with the staging data; a read returns the word."""
        addr = command & 0x1FF
        finger_index = (command >> 12) & 3
        broadcast = (command >> 14) & 1
        fields = (command >> 16) & 0xF
        if command >> 31:
            return self.fingers[finger_index].read(addr)
        targets = self.fingers if broadcast else [self.fingers[finger_index]]
        for target in targets:
            target.write(addr, data, fields)
        return None

    # one slot in every finger, then the top
    def run_slot(self, chip_words, slot):
        period = slot // SLOTS_PER_PERIOD
        user = slot % SLOTS_PER_PERIOD
        fill = min(period, 3)
        record = SlotRecord(slot=slot, user=user)

        for part in self.fingers:
            if not part.enabled(user):
                record.fingers.append(FingerSlot(enabled=False, valid=False,
                                                 beams=[(0, 0)] * finger.WALSH_CHIPS))
                part.regions[user % finger.REGIONS] = Region(user, False, None)
                continue

            delay = part.delay(user)
            valid = finger.window_valid(fill, delay)
            long_state, pn_i, pn_q = part.code_states(user)
            chips, next_states = codes.run_codes(long_state, part.mask(user), pn_i, pn_q,
                                                 finger.CHIPS_PER_SYMBOL)
            state = FingerSlot(enabled=True, valid=valid, weights=part.weights(user))
            if valid:
                state.walsh = finger.despread(chip_words, period, delay, chips)
                state.beams = finger.beamform(state.walsh, state.weights)
            record.fingers.append(state)

            tag = valid and part.adapting(user)
            part.regions[user % finger.REGIONS] = Region(user, tag, state.walsh)

            # written back for every enabled user, valid window or not
            part.set_code_states(user, next_states)

        enabled = [state for state in record.fingers if state.enabled]
        if enabled and all(state.valid for state in enabled):
            record.result = self.decide(user, [state.beams for state in record.fingers])
            self.update_weights(record)
        return record

    def decide(self, user, beams_per_finger):
        spectrum = combine.fht(combine.add_fingers(beams_per_finger))
        index = combine.decide(spectrum)
        soft = combine.soft_bits(spectrum, self.sb_shift)
        raw_error, error = combine.error(spectrum, index, self.reference, self.err_shift)
        return Result(spectrum, index, soft, raw_error, error,
                      combine.pack_result(user, soft))

    def update_weights(self, record):
        result = record.result
        for part, state in zip(self.fingers, record.fingers):
            region = part.regions[record.user % finger.REGIONS]
            if region is None or region.user != record.user or not region.valid:
                continue
            new_weights = finger.lms_weights(region.walsh, part.weights(record.user),
                                             result.index, result.error, part.mu)
            part.set_weights(record.user, new_weights)
            region.valid = False
            state.updated_weights = new_weights
            self.updates += 1

    def run(self, chip_words, first_slot, end_slot):
        """Slots first_slot to end_slot - 1, counted from cycle 0."""
        return [self.run_slot(chip_words, slot) for slot in range(first_slot, end_slot)]
