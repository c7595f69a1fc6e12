# -----------------------------------------------------------------------------
# orc_model.py
# Bit-accurate reference model of Millinery-ORC
# -----------------------------------------------------------------------------

import math

# -----------------------------------------------------------------------------
# Sizes and field values
# -----------------------------------------------------------------------------

SITES              = 32
PIXELS             = 128
BOX                = 4
BEATS_PER_ROW      = 16
PIXELS_PER_BEAT    = 8
WEIGHT_BANKS       = 4
WEIGHT_WORDS       = 512
HIST_BANKS         = 4
HIST_WORDS         = 512
BINS               = 16
RING_SLOTS         = 8
TARGET_MASKS       = 16
LOSS_LOG_ENTRIES   = 512
ROW_MASK           = 0xFFFFFFFF
COUNT_MAX          = 0xFFFF
BIN_MAX            = 255
HIST_FRAMES_MAX    = 255

KIND_SPARE         = 0
KIND_OWN_RESERVOIR = 1
KIND_FAR_RESERVOIR = 2

# -----------------------------------------------------------------------------
# Register map
# -----------------------------------------------------------------------------

REG_ID             = 0x0000
REG_CAPABILITY     = 0x0004
REG_CONTROL        = 0x0010
REG_COUNT_SHIFT    = 0x0014
REG_HIST_CONFIG    = 0x0018
REG_COMMAND        = 0x001C
REG_STATUS         = 0x0020
REG_FRAME_COUNT    = 0x0024
REG_FRAMING_ERRORS = 0x0028
REG_LOSS_COUNT     = 0x002C
REG_LOSS_POINTER   = 0x0030
REG_UNFILLED       = 0x0034
REG_FIT_FAILS      = 0x0038
REG_REFIT_CYCLES   = 0x003C
REG_HIST_FRAMES    = 0x0040
REG_REF_SLOT       = 0x0044

THRESHOLDS_BASE    = 0x1000
TARGETS_BASE       = 0x1800
IMAGES_BASE        = 0x2000
LOSS_LOG_BASE      = 0x2800
WEIGHTS_BASE       = 0x4000
HISTOGRAMS_BASE    = 0x8000

ID_VALUE           = 0x4F524310

COMMAND_REFIT_START = 1 << 0
COMMAND_HIST_CLEAR  = 1 << 1
COMMAND_STATS_CLEAR = 1 << 2

STATUS_CAL_ON        = 1 << 0
STATUS_REFIT_BUSY    = 1 << 1
STATUS_REFIT_DONE    = 1 << 2
STATUS_REFIT_ABORTED = 1 << 3
STATUS_HIST_CLEARING = 1 << 4
STATUS_HIST_FULL     = 1 << 5
STATUS_FRAME_ACTIVE  = 1 << 6
STATUS_REF_VALID     = 1 << 7

# Status word
THRESHOLDS_CHANGED   = 1 << 18

# The model settles every operation between frames, so these bits depend on
# cycle timing it does not keep. A testbench masks them before comparing.
UNTIMED_BITS = {
    REG_STATUS:       STATUS_REFIT_BUSY | STATUS_HIST_CLEARING | STATUS_FRAME_ACTIVE,
    REG_REFIT_CYCLES: 0xFFFFF,
}


def bit_columns(mask):
    return [c for c in range(SITES) if mask >> c & 1]


# -----------------------------------------------------------------------------
# Front end
# -----------------------------------------------------------------------------

def weights_to_banks(per_pixel):
    banks = [[None] * WEIGHT_WORDS for _ in range(WEIGHT_BANKS)]
    for y in range(PIXELS):
        for beat in range(BEATS_PER_ROW):
            word = (y // BOX) * BEATS_PER_ROW + beat
            first = beat * PIXELS_PER_BEAT
            banks[y % WEIGHT_BANKS][word] = list(per_pixel[y][first:first + PIXELS_PER_BEAT])
    return banks


def banks_to_weights(banks):
    per_pixel = []
    for y in range(PIXELS):
        bank = banks[y % WEIGHT_BANKS]
        base = (y // BOX) * BEATS_PER_ROW
        line = []
        for beat in range(BEATS_PER_ROW):
            line.extend(bank[base + beat])
        per_pixel.append(line)
    return per_pixel


def site_counts(image, weights, count_shift):
    per_pixel = banks_to_weights(weights) if len(weights) == WEIGHT_BANKS else weights
    counts = []
    for row in range(SITES):
        sums = [0] * SITES
        for y in range(BOX * row, BOX * row + BOX):
            products = [p * w for p, w in zip(image[y], per_pixel[y])]
            for col in range(SITES):
                sums[col] += sum(products[BOX * col:BOX * col + BOX])
        counts.append([min(s >> count_shift, COUNT_MAX) for s in sums])
    return counts


def occupancy_row(counts_row, thresholds_row):
    occ = 0
    for col in range(SITES):
        if counts_row[col] >= thresholds_row[col]:
            occ |= 1 << col
    return occ


# -----------------------------------------------------------------------------
# Repair planner
# -----------------------------------------------------------------------------

def reservoir_mask(res_cols):
    west = (1 << res_cols) - 1
    return west | ((west << (SITES - res_cols)) & ROW_MASK)


def plan_row(occ, tgt, res_cols):
    """Plan one site row; returns moves (src, dst, kind) by ascending dst,
    the src and dst masks, and the number of holes left unfilled."""
    reservoir = reservoir_mask(res_cols)
    target = tgt & ~reservoir & ROW_MASK
    holes = target & ~occ
    spares = occ & ~target & ~reservoir & ROW_MASK
    open_holes = holes
    free = spares
    moves = []

    # Distance rounds
    for d in range(1, SITES):
        if not open_holes or not free:
            break
        filled = 0
        taken = 0
        for hole in bit_columns(open_holes):
            west = hole - d
            east = hole + d
            contested = hole + 2 * d < SITES and open_holes >> (hole + 2 * d) & 1
            if west >= 0 and free >> west & 1:
                source = west
            elif east < SITES and free >> east & 1 and not contested:
                source = east
            else:
                continue
            moves.append((source, hole, KIND_SPARE))
            filled |= 1 << hole
            taken |= 1 << source
        open_holes &= ~filled
        free &= ~taken

    # Reservoir atoms, innermost first
    west_atoms = [c for c in range(res_cols - 1, -1, -1) if occ >> c & 1]
    east_atoms = [c for c in range(SITES - res_cols, SITES) if occ >> c & 1]

    # Own end, then far end
    west_holes = [h for h in bit_columns(open_holes) if h < SITES // 2]
    east_holes = [h for h in reversed(bit_columns(open_holes)) if h >= SITES // 2]
    for side_holes, atoms, kind in ((west_holes, west_atoms, KIND_OWN_RESERVOIR),
                                    (east_holes, east_atoms, KIND_OWN_RESERVOIR)):
        while side_holes and atoms:
            moves.append((atoms.pop(0), side_holes.pop(0), kind))
    west_holes.reverse()
    east_holes.reverse()
    for side_holes, atoms in ((west_holes, east_atoms), (east_holes, west_atoms)):
        while side_holes and atoms:
            moves.append((atoms.pop(0), side_holes.pop(0), KIND_FAR_RESERVOIR))

    moves.sort(key=lambda move: move[1])
    src = 0
    dst = 0
    for source, hole, _ in moves:
        src |= 1 << source
        dst |= 1 << hole
    return {
        'moves':    moves,
        'src':      src,
        'dst':      dst,
        'holes':    holes,
        'spares':   spares,
        'unfilled': bin(holes).count('1') - len(moves),
    }


def expected_row(ref_img_row, ref_tgt_row, ref_res_cols):
    plan = plan_row(ref_img_row, ref_tgt_row, ref_res_cols)
    return (ref_img_row & ~plan['src'] & ROW_MASK) | plan['dst']


def losses(expected, occ):
    return expected & ~occ & ROW_MASK


# -----------------------------------------------------------------------------
# Stream and log words
# -----------------------------------------------------------------------------

def move_word(src, dst, row, kind, frame):
    return ((src & 0x1F) | (dst & 0x1F) << 8 | (row & 0x1F) << 16 | (kind & 0x3) << 24
            | (frame & 0xFFFF) << 32)


def unpack_move(word):
    return {
        'src':   word & 0x1F,
        'dst':   word >> 8 & 0x1F,
        'row':   word >> 16 & 0x1F,
        'kind':  word >> 24 & 0x3,
        'frame': word >> 32 & 0xFFFF,
        'last':  word >> 63 & 1,
    }


def status_word(frame, framing_error, no_reference, unfilled, loss_count,
                thresholds_changed=False):
    return ((frame & 0xFFFF) | int(bool(framing_error)) << 16 | int(bool(no_reference)) << 17
            | int(bool(thresholds_changed)) << 18 | (unfilled & 0x7FF) << 32
            | (loss_count & 0x7FF) << 48 | 1 << 63)


def unpack_status(word):
    return {
        'frame':              word & 0xFFFF,
        'framing_error':      word >> 16 & 1,
        'no_reference':       word >> 17 & 1,
        'thresholds_changed': word >> 18 & 1,
        'unfilled':           word >> 32 & 0x7FF,
        'losses':             word >> 48 & 0x7FF,
        'last':               word >> 63 & 1,
    }


def loss_entry(col, row, frame):
    return (col & 0x1F) | (row & 0x1F) << 8 | (frame & 0xFFFF) << 16


def unpack_loss(entry):
    return {
        'col':   entry & 0x1F,
        'row':   entry >> 8 & 0x1F,
        'frame': entry >> 16 & 0xFFFF,
    }


# -----------------------------------------------------------------------------
# Histograms
# -----------------------------------------------------------------------------

def hist_bin(count, bin_base, bin_shift):
    if count < bin_base:
        return 0
    return min((count - bin_base) >> bin_shift, BINS - 1)


def hist_word_address(row, col, bin_index):
    bank = col % HIST_BANKS
    word = (row * 8 + col // HIST_BANKS) * 2 + bin_index // 8
    return bank, word, bin_index % 8


class HistogramStore:

    def __init__(self):
        self.clear()

    def clear(self):
        self.banks = [[[0] * 8 for _ in range(HIST_WORDS)] for _ in range(HIST_BANKS)]

    def add(self, row, col, bin_index):
        bank, word, byte = hist_word_address(row, col, bin_index)
        cell = self.banks[bank][word]
        cell[byte] = min(cell[byte] + 1, BIN_MAX)

    def site(self, row, col):
        bank, word, _ = hist_word_address(row, col, 0)
        return self.banks[bank][word] + self.banks[bank][word + 1]

    def set_site(self, row, col, bins):
        bank, word, _ = hist_word_address(row, col, 0)
        self.banks[bank][word] = list(bins[:8])
        self.banks[bank][word + 1] = list(bins[8:])

    def read_half(self, bank, word, half):
        cell = self.banks[bank][word]
        return sum(cell[4 * half + j] << 8 * j for j in range(4))

    def write_half(self, bank, word, half, data):
        cell = self.banks[bank][word]
        for j in range(4):
            cell[4 * half + j] = data >> 8 * j & 0xFF


# -----------------------------------------------------------------------------
# Threshold fit
# -----------------------------------------------------------------------------

isqrt = math.isqrt


def mitchell_log2(x):
    exponent = x.bit_length() - 1
    return 256 * exponent + (((x - (1 << exponent)) << 8) >> exponent)


def fit_details(h):
    """Every intermediate of one site's fit, or None when a class is empty."""
    total = sum(h)
    first_moment = sum(j * h[j] for j in range(BINS))
    second_moment = sum(j * j * h[j] for j in range(BINS))

    # Otsu split
    best = None
    w0 = s0 = q0 = 0
    for k in range(1, BINS):
        w0 += h[k - 1]
        s0 += (k - 1) * h[k - 1]
        q0 += (k - 1) * (k - 1) * h[k - 1]
        if not 0 < w0 < total:
            continue
        separation = first_moment * w0 - total * s0
        class_product = w0 * (total - w0)
        score = 2 * mitchell_log2(separation) - mitchell_log2(class_product)
        if best is None or score > best['score']:
            best = {'k': k, 'w0': w0, 's0': s0, 'q0': q0, 'score': score}
    if best is None:
        return None

    # Equal-error point
    w0, s0, q0 = best['w0'], best['s0'], best['q0']
    w1 = total - w0
    s1 = first_moment - s0
    q1 = second_moment - q0
    v0 = 12 * (w0 * q0 - s0 * s0) + w0 * w0
    v1 = 12 * (w1 * q1 - s1 * s1) + w1 * w1
    r0 = isqrt(v0)
    r1 = isqrt(v1)
    num = s0 * r1 + s1 * r0
    den = r0 * w1 + r1 * w0
    q = (2 * num + den) * 4096 // (2 * den)
    best.update({
        'N': total, 'T': first_moment, 'U': second_moment,
        'w1': w1, 's1': s1, 'q1': q1,
        'V0': v0, 'V1': v1, 'R0': r0, 'R1': r1,
        'num': num, 'den': den, 'Q': q,
    })
    return best


def fit_site(h, bin_base, bin_shift):
    details = fit_details(h)
    if details is None:
        return None
    return min(bin_base + (details['Q'] >> (12 - bin_shift)), COUNT_MAX)


# -----------------------------------------------------------------------------
# Frame-level block state
# -----------------------------------------------------------------------------

class OrcModel:

    def __init__(self, fit_lanes=2):
        self.fit_lanes = fit_lanes
        self.weights = [[[0] * PIXELS_PER_BEAT for _ in range(WEIGHT_WORDS)]
                        for _ in range(WEIGHT_BANKS)]
        self.thresholds = [0] * (SITES * SITES)
        self.targets = [[0] * SITES for _ in range(TARGET_MASKS)]
        self.images = [[0] * SITES for _ in range(RING_SLOTS)]
        self.loss_log = [0] * LOSS_LOG_ENTRIES
        self.hist = HistogramStore()
        self.cal_ready = False
        self.core_reset()

    # Reset and power
    def core_reset(self):
        self.target_sel = 0
        self.res_cols = 2
        self.hist_en = False
        self.cal_req = False
        self.count_shift = 8
        self.bin_base = 0
        self.bin_shift = 12

        self.frame_started = False
        self.frame_number = 0
        self.ref_valid = False
        self.ref_slot = 0
        self.ref_target_sel = 0
        self.ref_res_cols = 0

        self.framing_errors = 0
        self.loss_count = 0
        self.loss_pointer = 0
        self.loss_wrapped = False
        self.unfilled_last = 0
        self.fit_fails = 0
        self.refit_done = False
        self.refit_aborted = False
        self.thresholds_changed = False
        self.refit_running = False

        # The partition reset follows the core reset, and its release starts a clear.
        self.hist_clear()

    def set_cal_ready(self, ready):
        if ready and not self.cal_ready:
            self.hist_clear()
        self.cal_ready = ready

    def hist_clear(self):
        self.hist.clear()
        self.hist_frames = 0

    # Threshold stores and THRESHOLDS_CHANGED
    # The flag is True after a store that the script orders between two status
    # words, and None where a store may or may not fall before the next one.
    def threshold_store(self):
        self.thresholds_changed = True

    def thresholds_unsettled(self):
        if self.thresholds_changed is not True:
            self.thresholds_changed = None

    # A refit that runs on while frames arrive is settled here at once, but its
    # write-backs reach the table over many frames, so status words stay
    # unpredicted until the refit is seen to end, and one more after that.
    def refit_settled(self):
        self.refit_running = False
        self.thresholds_unsettled()

    def mask_in_use(self, mask):
        return self.ref_valid and mask == self.ref_target_sel

    def load_weights(self, weights):
        banks = weights if len(weights) == WEIGHT_BANKS else weights_to_banks(weights)
        self.weights = [[list(word) for word in bank] for bank in banks]

    # Frame
    def frame(self, image, break_at=None, break_kind=None):
        """Run one frame; returns the move words, the status word, the loss
        entries written and the frame's occupancy rows (None where not made)."""
        if break_at is None:
            rows_done = SITES
        else:
            break_y, break_beat = break_at
            if not (0 <= break_y < PIXELS and 0 <= break_beat < BEATS_PER_ROW):
                raise ValueError('break_at out of range')
            if break_kind not in ('tlast', 'tuser') or (break_kind == 'tuser' and break_at == (0, 0)):
                raise ValueError('break_kind must be tlast, or tuser after the first beat')
            rows_done = break_y // BOX

        # Frame start
        number = (self.frame_number + 1) & 0xFFFF if self.frame_started else 0
        self.frame_started = True
        self.frame_number = number
        target_sel = self.target_sel
        res_cols = self.res_cols
        no_reference = not self.ref_valid
        slot = (self.ref_slot + 1) % RING_SLOTS if self.ref_valid else 0
        sampled = self.hist_en and self.cal_ready and self.hist_frames < HIST_FRAMES_MAX
        if sampled:
            self.hist_frames += 1

        # Completed site rows
        counts = site_counts(image, self.weights, self.count_shift)
        moves = []
        entries = []
        occupancy = [None] * SITES
        unfilled = 0
        for row in range(rows_done):
            occ = occupancy_row(counts[row], self.thresholds[SITES * row:SITES * (row + 1)])
            self.images[slot][row] = occ
            occupancy[row] = occ

            plan = plan_row(occ, self.targets[target_sel][row], res_cols)
            moves += [move_word(src, dst, row, kind, number) for src, dst, kind in plan['moves']]
            unfilled += plan['unfilled']

            if not no_reference:
                expected = expected_row(self.images[self.ref_slot][row],
                                        self.targets[self.ref_target_sel][row], self.ref_res_cols)
                for col in bit_columns(losses(expected, occ)):
                    entries.append(self._log_loss(loss_entry(col, row, number)))

        # Histogram samples
        if sampled:
            boxes = [(row, col) for row in range(rows_done) for col in range(SITES)]
            if break_at is not None and break_y % BOX == BOX - 1:
                boxes += [(rows_done, col) for col in range(2 * break_beat)]
            for row, col in boxes:
                self.hist.add(row, col, hist_bin(counts[row][col], self.bin_base, self.bin_shift))

        # Frame end
        good = break_at is None
        if good:
            self.ref_valid = True
            self.ref_slot = slot
            self.ref_target_sel = target_sel
            self.ref_res_cols = res_cols
        else:
            self.framing_errors = min(self.framing_errors + 1, 0xFFFF)
        self.unfilled_last = unfilled

        # THRESHOLDS_CHANGED, None where the bit is not predicted
        changed = self.thresholds_changed
        if changed is False and self.refit_running:
            changed = None
        self.thresholds_changed = False
        return {
            'moves':              moves,
            'status':             status_word(number, not good, no_reference, unfilled,
                                              len(entries), changed is True),
            'thresholds_changed': changed,
            'losses':             entries,
            'occupancy':          occupancy,
            'counts':             counts,
            'slot':               slot,
            'sampled':            sampled,
        }

    def _log_loss(self, entry):
        self.loss_log[self.loss_pointer] = entry
        self.loss_pointer = (self.loss_pointer + 1) % LOSS_LOG_ENTRIES
        if self.loss_pointer == 0:
            self.loss_wrapped = True
        self.loss_count = min(self.loss_count + 1, 0xFFFF)
        return entry

    # Calibration
    def refit(self, running=False):
        failures = 0
        for site in range(SITES * SITES):
            threshold = fit_site(self.hist.site(site // SITES, site % SITES),
                                 self.bin_base, self.bin_shift)
            if threshold is None:
                failures += 1
            else:
                self.thresholds[site] = threshold
        self.fit_fails = failures
        self.refit_done = True
        self.refit_aborted = False

        # Failed sites store nothing
        if failures < SITES * SITES:
            if running:
                self.refit_running = True
            else:
                self.threshold_store()
        return failures

    # Register access
    def reg_read(self, address):
        """Returns (data, pslverr)."""
        address &= 0xFFFC
        registers = {
            REG_ID:             ID_VALUE,
            REG_CAPABILITY:     self.fit_lanes,
            REG_CONTROL:        self.target_sel | self.res_cols << 4 | self.hist_en << 8
                                | self.cal_req << 9,
            REG_COUNT_SHIFT:    self.count_shift,
            REG_HIST_CONFIG:    self.bin_base | self.bin_shift << 16,
            REG_COMMAND:        0,
            REG_STATUS:         self._status(),
            REG_FRAME_COUNT:    self.frame_number | self.frame_started << 16,
            REG_FRAMING_ERRORS: self.framing_errors,
            REG_LOSS_COUNT:     self.loss_count,
            REG_LOSS_POINTER:   self.loss_pointer | self.loss_wrapped << 16,
            REG_UNFILLED:       self.unfilled_last,
            REG_FIT_FAILS:      self.fit_fails,
            REG_REFIT_CYCLES:   0,
            REG_HIST_FRAMES:    self.hist_frames if self.cal_ready else 0,
            REG_REF_SLOT:       self.ref_slot,
        }
        if address in registers:
            return registers[address], False

        memory = self._memory_slot(address)
        if memory is None or (memory[0] == 'histograms' and not self.cal_ready):
            return 0, True
        kind, where = memory
        if kind == 'thresholds':
            return self.thresholds[2 * where] | self.thresholds[2 * where + 1] << 16, False
        if kind == 'targets':
            return self.targets[where[0]][where[1]], False
        if kind == 'images':
            return self.images[where[0]][where[1]], False
        if kind == 'loss_log':
            return self.loss_log[where], False
        if kind == 'weights':
            bank, word, half = where
            return sum(self.weights[bank][word][4 * half + j] << 8 * j for j in range(4)), False
        return self.hist.read_half(*where), False

    def reg_write(self, address, data):
        """Returns pslverr."""
        address &= 0xFFFC
        data &= 0xFFFFFFFF
        if address == REG_CONTROL:
            self.target_sel = data & 0xF
            self.res_cols = min(data >> 4 & 0x7, 4)
            self.hist_en = bool(data >> 8 & 1)
            self.cal_req = bool(data >> 9 & 1)
            return False
        if address == REG_COUNT_SHIFT:
            self.count_shift = data & 0xF
            return False
        if address == REG_HIST_CONFIG:
            self.bin_base = data & 0xFFFF
            self.bin_shift = min(data >> 16 & 0xF, 12)
            return False
        if address == REG_COMMAND:
            return self._command(data)
        if address in (REG_ID, REG_CAPABILITY) or REG_STATUS <= address <= REG_REF_SLOT:
            return False

        memory = self._memory_slot(address)
        if memory is None or (memory[0] == 'histograms' and not self.cal_ready):
            return True
        kind, where = memory
        if kind == 'thresholds':
            self.thresholds[2 * where] = data & 0xFFFF
            self.thresholds[2 * where + 1] = data >> 16
            self.threshold_store()
        elif kind == 'targets':
            if self.mask_in_use(where[0]):
                return True
            self.targets[where[0]][where[1]] = data
        elif kind == 'images':
            self.images[where[0]][where[1]] = data
        elif kind == 'loss_log':
            self.loss_log[where] = data
        elif kind == 'weights':
            bank, word, half = where
            for j in range(4):
                self.weights[bank][word][4 * half + j] = data >> 8 * j & 0xFF
        else:
            self.hist.write_half(*where, data)
        return False

    def _command(self, data):
        if data & (COMMAND_REFIT_START | COMMAND_HIST_CLEAR) and not self.cal_ready:
            return True
        if data & COMMAND_STATS_CLEAR:
            self.framing_errors = 0
            self.loss_count = 0
            self.loss_pointer = 0
            self.loss_wrapped = False
        if data & COMMAND_HIST_CLEAR:
            self.hist_clear()
        if data & COMMAND_REFIT_START:
            self.refit()
        return False

    def _status(self):
        status = 0
        if self.cal_ready:
            status |= STATUS_CAL_ON
            if self.hist_frames == HIST_FRAMES_MAX:
                status |= STATUS_HIST_FULL
        if self.refit_done:
            status |= STATUS_REFIT_DONE
        if self.refit_aborted:
            status |= STATUS_REFIT_ABORTED
        if self.ref_valid:
            status |= STATUS_REF_VALID
        return status

    def _memory_slot(self, address):
        if THRESHOLDS_BASE <= address < TARGETS_BASE:
            return 'thresholds', (address - THRESHOLDS_BASE) >> 2
        if TARGETS_BASE <= address < IMAGES_BASE:
            offset = address - TARGETS_BASE
            return 'targets', (offset >> 7, offset >> 2 & 0x1F)
        if IMAGES_BASE <= address < IMAGES_BASE + 0x400:
            offset = address - IMAGES_BASE
            return 'images', (offset >> 7, offset >> 2 & 0x1F)
        if LOSS_LOG_BASE <= address < LOSS_LOG_BASE + 0x800:
            return 'loss_log', (address - LOSS_LOG_BASE) >> 2
        if WEIGHTS_BASE <= address < HISTOGRAMS_BASE:
            return 'weights', (address >> 12 & 0x3, address >> 3 & 0x1FF, address >> 2 & 1)
        if HISTOGRAMS_BASE <= address < 0xC000:
            return 'histograms', (address >> 12 & 0x3, address >> 3 & 0x1FF, address >> 2 & 1)
        return None
