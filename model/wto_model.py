import json
import os

VOICES = 120
TICKS_PER_FRAME = 16
SAMPLE_BITS = 19
MASK32 = 0xFFFFFFFF

ID_VALUE = 0x57544F03

ADDRESS_ID = 0x0000
ADDRESS_FABRIC_STATUS = 0x0004
ADDRESS_CTRL = 0x0010
ADDRESS_STATUS = 0x0014
ADDRESS_COMMIT = 0x0018
ADDRESS_TABLE_VALID = 0x001C
ADDRESS_SEC_COUNT = 0x0020
ADDRESS_DED_COUNT = 0x0024
ADDRESS_DED_ADDRESS = 0x0028
ADDRESS_OVERRUN_COUNT = 0x002C
ADDRESS_FRAME_COUNT = 0x0030
ADDRESS_TABLE_DATA0 = 0x0040
ADDRESS_TABLE_DATA1 = 0x0044
ADDRESS_TABLE_DATA2 = 0x0048
ADDRESS_TABLE_WRITE = 0x004C
BASE_VOICE = 0x1000
BASE_PHASE = 0x2000
BASE_DELAY = 0x3000
BASE_PARAM_RAW = 0x4000
BASE_TABLE_RAW = 0x8000

COEFFICIENT_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "halfband_coefficients.json")


class AccessError(Exception):
    pass


class UnknownData(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def voice_address(voice, word):
    return BASE_VOICE + 16 * voice + 4 * word


def table_word_index(table_set, frame, word):
    return (table_set << 11) | (frame << 7) | word


# (64,57) extended Hamming code

DATA_POSITIONS = [position for position in range(1, 64) if position & (position - 1)]
POSITION_TO_DATA = {position: bit for bit, position in enumerate(DATA_POSITIONS)}
CHECK_MASKS = [sum(1 << bit for bit, position in enumerate(DATA_POSITIONS) if position >> j & 1) for j in range(6)]


def parity(value):
    return bin(value).count("1") & 1


def check_bits(data):
    return sum(parity(data & CHECK_MASKS[j]) << j for j in range(6))


def secded_encode(data):
    data &= (1 << 57) - 1
    word = data | (check_bits(data) << 57)
    return word | (parity(word) << 63)


def secded_decode(word):
    data = word & ((1 << 57) - 1)
    syndrome = ((word >> 57) & 0x3F) ^ check_bits(data)
    overall = parity(word)
    if overall == 0 and syndrome == 0:
        return data, "ok"
    if overall == 1:
        if syndrome in POSITION_TO_DATA:
            data ^= 1 << POSITION_TO_DATA[syndrome]
        return data, "corrected"
    return data, "double"


def pack_samples(s0, s1, s2):
    mask = (1 << SAMPLE_BITS) - 1
    return (s0 & mask) | ((s1 & mask) << 19) | ((s2 & mask) << 38)


def unpack_samples(data):
    return [signed(data >> (19 * n), SAMPLE_BITS) for n in range(3)]


# lane arithmetic

def bend(x, knee, slope0, slope1):
    if x < knee:
        return ((x * slope0) >> 12) & 0xFFFF
    return (32768 + (((x - knee) * slope1) >> 12)) & 0xFFFF


def frame_pair(position):
    if position >> 8 == 15:
        return 14, 256
    return position >> 8, position & 0xFF


def interpolate(first, second, fraction):
    return first + (((second - first) * fraction) >> 8)


def crossfade(a, c, weight):
    return a + (((c - a) * weight) >> 8)


def apply_gain(y, gain):
    return (y * gain) >> 15


class Parameters:
    def __init__(self, words):
        w0, w1, w2, w3 = words
        self.increment = w0 & 0xFFFFFF
        self.bus = (w0 >> 24) & 0xF
        self.table_set = (w0 >> 28) & 1
        self.sync_enable = (w0 >> 29) & 1
        self.gain = w1 & 0xFFFF
        self.position = (w1 >> 16) & 0xFFF
        self.knee = w2 & 0xFFFF
        self.slope0 = (w2 >> 16) & 0xFFFF
        self.slope1 = w3 & 0xFFFF
        self.master = (w3 >> 16) & 0x7F


def pack_parameters(increment=0, bus=0, table_set=0, sync_enable=0, gain=0, position=0,
                    knee=32768, slope0=4096, slope1=4096, master=0):
    return [
        (increment & 0xFFFFFF) | ((bus & 0xF) << 24) | ((table_set & 1) << 28) | ((sync_enable & 1) << 29),
        (gain & 0xFFFF) | ((position & 0xFFF) << 16),
        (knee & 0xFFFF) | ((slope0 & 0xFFFF) << 16),
        (slope1 & 0xFFFF) | ((master & 0x7F) << 16),
    ]


# decimator

def load_coefficients(path=COEFFICIENT_FILE):
    with open(path) as handle:
        return json.load(handle)


class Decimator:
    # the delay lines live in the SRAM image, so DELAY accesses see and change them

    def __init__(self, num_buses, design):
        self.num_buses = num_buses
        self.taps = [stage["taps"] for stage in design["stages"]]
        self.fraction_bits = design["fraction_bits"]
        self.sample_bits = design["sample_bits"]
        self.words_per_bus = design["delay_line"]["words_per_bus"]
        self.branches = design["delay_line"]["branches"]
        self.reset()

    def reset(self):
        self.memory = [0] * 1024
        self.count = [[0] * len(self.taps) for _ in range(self.num_buses)]

    def address(self, bus, stage, n):
        branch = self.branches[stage]
        if n % 2:
            offset, depth = branch["odd_offset"], branch["odd_words"]
        else:
            offset, depth = branch["even_offset"], branch["even_words"]
        return self.words_per_bus * bus + offset + (n // 2) % depth

    def stage_push(self, bus, stage, sample):
        n = self.count[bus][stage]
        self.count[bus][stage] += 1
        self.memory[self.address(bus, stage, n)] = sample & MASK32
        if n % 2 == 0:
            return None
        total = 0
        for j, tap in enumerate(self.taps[stage]):
            if tap:
                total += tap * signed(self.memory[self.address(bus, stage, n - j)], self.sample_bits)
        rounded = (total + (1 << (self.fraction_bits - 1))) >> self.fraction_bits
        limit = 1 << (self.sample_bits - 1)
        return max(-limit, min(limit - 1, rounded))

    def push(self, bus, sample):
        values = [sample]
        for stage in range(len(self.taps)):
            outputs = []
            for value in values:
                result = self.stage_push(bus, stage, value)
                if result is not None:
                    outputs.append(result)
            values = outputs
        return values


class WtoModel:
    def __init__(self, num_buses=8, design=None):
        self.num_buses = num_buses
        self.design = design if design is not None else load_coefficients()
        self.decimator = Decimator(num_buses, self.design)
        self.param = [[None] * 4 for _ in range(256)]
        self.table = [[None] * 1024 for _ in range(4)]
        self.reset_core()

    # resets

    def reset_core(self):
        self.active_page = [0] * VOICES
        self.pending = [0] * VOICES
        self.committed = [0] * VOICES
        self.wrap_flag = [0] * VOICES
        self.stop = 0
        self.ded_stop = 0
        self.table_valid = 0
        self.sec_count = 0
        self.ded_count = 0
        self.ded_address = 0
        self.overrun_count = 0
        self.frame_count = 0
        self.table_data = [0, 0, 0]
        self.phase = [0] * 256
        self.decimator.reset()
        self.reset_audio()

    def reset_audio(self):
        self.requests = 0
        self.results = []

    # configuration

    def write(self, address, data):
        data &= MASK32
        if address % 4:
            raise AccessError("write to 0x%04x" % address)
        if address == ADDRESS_CTRL:
            self.stop = data & 1
            self.ded_stop = (data >> 1) & 1
        elif address == ADDRESS_COMMIT:
            self.commit()
        elif address == ADDRESS_TABLE_VALID:
            self.table_valid = data & 3
        elif address == ADDRESS_SEC_COUNT:
            self.sec_count = 0
        elif address == ADDRESS_DED_COUNT:
            self.ded_count = 0
        elif address == ADDRESS_OVERRUN_COUNT:
            self.overrun_count = 0
        elif ADDRESS_TABLE_DATA0 <= address <= ADDRESS_TABLE_DATA2:
            self.table_data[(address - ADDRESS_TABLE_DATA0) >> 2] = data
        elif address == ADDRESS_TABLE_WRITE:
            self.table_write(data)
        elif address in (ADDRESS_ID, ADDRESS_FABRIC_STATUS, ADDRESS_STATUS, ADDRESS_DED_ADDRESS, ADDRESS_FRAME_COUNT):
            pass
        elif self.is_voice(address):
            offset = address - BASE_VOICE
            self.voice_write(offset >> 4, (offset >> 2) & 3, data)
        elif self.is_phase(address):
            self.phase[(address - BASE_PHASE) >> 2] = data
        elif self.is_delay(address):
            self.decimator.memory[(address - BASE_DELAY) >> 2] = data
        elif self.is_param_raw(address):
            offset = address - BASE_PARAM_RAW
            self.param[offset >> 4][(offset >> 2) & 3] = data
        elif self.is_table_raw(address):
            pass
        else:
            raise AccessError("write to 0x%04x" % address)

    def read(self, address):
        if address % 4:
            raise AccessError("read of 0x%04x" % address)
        if address == ADDRESS_ID:
            return ID_VALUE
        if address == ADDRESS_FABRIC_STATUS:
            return 0
        if address == ADDRESS_CTRL:
            return (self.ded_stop << 1) | self.stop
        if address == ADDRESS_STATUS:
            return 0
        if address in (ADDRESS_COMMIT, ADDRESS_TABLE_WRITE):
            return 0
        if address == ADDRESS_TABLE_VALID:
            return self.table_valid
        if address == ADDRESS_SEC_COUNT:
            return self.sec_count
        if address == ADDRESS_DED_COUNT:
            return self.ded_count
        if address == ADDRESS_DED_ADDRESS:
            return self.ded_address
        if address == ADDRESS_OVERRUN_COUNT:
            return self.overrun_count
        if address == ADDRESS_FRAME_COUNT:
            return self.frame_count
        if ADDRESS_TABLE_DATA0 <= address <= ADDRESS_TABLE_DATA2:
            return self.table_data[(address - ADDRESS_TABLE_DATA0) >> 2]
        if self.is_voice(address):
            offset = address - BASE_VOICE
            return self.voice_read(offset >> 4, (offset >> 2) & 3)
        if self.is_phase(address):
            return self.known(self.phase[(address - BASE_PHASE) >> 2], address)
        if self.is_delay(address):
            return self.decimator.memory[(address - BASE_DELAY) >> 2]
        if self.is_param_raw(address):
            offset = address - BASE_PARAM_RAW
            return self.known(self.param[offset >> 4][(offset >> 2) & 3], address)
        if self.is_table_raw(address):
            offset = address - BASE_TABLE_RAW
            index = offset >> 3
            word = self.known(self.table[self.table_sram(index)][self.table_sram_address(index)], address)
            return (word >> (32 * ((offset >> 2) & 1))) & MASK32
        raise AccessError("read of 0x%04x" % address)

    @staticmethod
    def known(value, address):
        if value is None:
            raise UnknownData("read of 0x%04x, never written" % address)
        return value

    @staticmethod
    def is_voice(address):
        return BASE_VOICE <= address < BASE_VOICE + 16 * VOICES

    @staticmethod
    def is_phase(address):
        return BASE_PHASE <= address < BASE_PHASE + 4 * 256

    @staticmethod
    def is_delay(address):
        return BASE_DELAY <= address < BASE_DELAY + 4 * 1024

    @staticmethod
    def is_param_raw(address):
        return BASE_PARAM_RAW <= address < BASE_PARAM_RAW + 16 * 256

    @staticmethod
    def is_table_raw(address):
        return BASE_TABLE_RAW <= address <= 0xFFFC

    # tables

    @staticmethod
    def table_sram(index):
        return ((index >> 11) << 1) | ((index >> 7) & 1)

    @staticmethod
    def table_sram_address(index):
        return (((index >> 8) & 7) << 7) | (index & 0x7F)

    def table_write(self, data):
        index = data & 0xFFF
        if data >> 31:
            word = (self.table_data[1] << 32) | self.table_data[0]
        else:
            word = secded_encode(pack_samples(*self.table_data))
        self.table[self.table_sram(index)][self.table_sram_address(index)] = word

    # parameter pages

    def voice_write(self, voice, word, data):
        page = self.active_page[voice]
        if self.pending[voice]:
            self.param[(1 - page) * 128 + voice][word] = data
            return
        if self.committed[voice]:
            words = list(self.param[page * 128 + voice])
        else:
            words = [0, 0, 0, 0]
        words[word] = data
        self.param[(1 - page) * 128 + voice] = words
        self.pending[voice] = 1

    def voice_read(self, voice, word):
        page = self.active_page[voice]
        if self.pending[voice]:
            value = self.param[(1 - page) * 128 + voice][word]
        elif self.committed[voice]:
            value = self.param[page * 128 + voice][word]
        else:
            return 0
        return self.known(value, voice_address(voice, word))

    def commit(self):
        for voice in range(VOICES):
            if self.pending[voice]:
                self.active_page[voice] ^= 1
                self.committed[voice] = 1
                self.pending[voice] = 0

    # lane

    def read_table_word(self, sram, address):
        word = self.table[sram][address]
        if word is None:
            raise UnknownData("lane read of table SRAM %d address %d, never written" % (sram, address))
        data, outcome = secded_decode(word)
        if outcome == "corrected":
            self.sec_count = min(self.sec_count + 1, 0xFFFF)
        elif outcome == "double":
            self.ded_count = min(self.ded_count + 1, 0xFFFF)
            self.ded_address = (1 << 31) | (sram << 10) | address
            self.stop |= self.ded_stop
        return data, outcome

    def voice_tick(self, voice, wrap_before):
        # the lane writes every phase back with bits 31:24 at zero
        if not self.committed[voice]:
            self.phase[voice] = self.phase[voice] & 0xFFFFFF
            self.wrap_flag[voice] = 0
            return None
        words = self.param[self.active_page[voice] * 128 + voice]
        if None in words:
            raise UnknownData("voice %d plays parameters never written" % voice)
        parameters = Parameters(words)

        total = (self.phase[voice] & 0xFFFFFF) + parameters.increment
        # a master two or more slots earlier has already loaded this tick's flag
        master = parameters.master
        if master >= VOICES:
            flag = 0
        elif voice - master >= 2:
            flag = self.wrap_flag[master]
        else:
            flag = wrap_before[master]
        sync = parameters.sync_enable and flag
        phase_next = 0 if sync else total & 0xFFFFFF
        self.phase[voice] = phase_next
        self.wrap_flag[voice] = 0 if sync else total >> 24

        if not (self.table_valid >> parameters.table_set) & 1:
            return None

        b = bend(phase_next >> 8, parameters.knee, parameters.slope0, parameters.slope1)
        index = b >> 8
        fraction = b & 0xFF
        word = index >> 1
        first_frame, weight = frame_pair(parameters.position)
        even_frame = first_frame if first_frame % 2 == 0 else first_frame + 1
        odd_frame = first_frame + 1 if first_frame % 2 == 0 else first_frame
        even_sram = parameters.table_set << 1
        odd_sram = even_sram | 1
        even_data, even_outcome = self.read_table_word(even_sram, ((even_frame >> 1) << 7) | word)
        odd_data, odd_outcome = self.read_table_word(odd_sram, ((odd_frame >> 1) << 7) | word)
        if "double" in (even_outcome, odd_outcome):
            return parameters.bus, 0

        even_samples = unpack_samples(even_data)[index & 1:(index & 1) + 2]
        odd_samples = unpack_samples(odd_data)[index & 1:(index & 1) + 2]
        if first_frame % 2 == 0:
            near, far = even_samples, odd_samples
        else:
            near, far = odd_samples, even_samples
        a = interpolate(near[0], near[1], fraction)
        c = interpolate(far[0], far[1], fraction)
        y = crossfade(a, c, weight)
        return parameters.bus, apply_gain(y, parameters.gain)

    def tick(self):
        wrap_before = list(self.wrap_flag)
        buses = [0] * self.num_buses
        for voice in range(VOICES):
            result = self.voice_tick(voice, wrap_before)
            if result is None:
                continue
            bus, contribution = result
            if bus < self.num_buses:
                buses[bus] = signed(buses[bus] + contribution, 27)
        return [value >> 3 for value in buses]

    # frames

    def run_frame(self):
        self.frame_count = (self.frame_count + 1) & 0xFFFF
        outputs = [[] for _ in range(self.num_buses)]
        for _ in range(TICKS_PER_FRAME):
            inputs = self.tick()
            for bus in range(self.num_buses):
                outputs[bus] += self.decimator.push(bus, inputs[bus])
        frame = []
        for bus in range(self.num_buses):
            assert len(outputs[bus]) == 1
            frame.append(outputs[bus][0])
        return frame

    # a double error in the last 13 voices of a frame may or may not stop the
    # next frame, depending on when its request was queued, so every frame
    # start with STOP set is refused here
    def request(self, count=1):
        answers = []
        for _ in range(count):
            if self.stop:
                raise RuntimeError("requests with CTRL.STOP set are not modelled")
            number = self.requests
            self.requests += 1
            self.results.append(self.run_frame())
            if number >= 2:
                answers.append(self.results[number - 2])
            else:
                answers.append([0] * self.num_buses)
        return answers
