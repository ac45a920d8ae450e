"""Majalengka-DCE reference model"""

PAGE_VALUES = 512
SETS = 128
WAYS = 4
BEAT_BITS = 512
HEADER_BITS = 64
LITERAL_BITS = 65
HIT_BITS = 10
MAX_COUNT = 512
WORD_MASK = (1 << 64) - 1
BEAT_MASK = (1 << BEAT_BITS) - 1

DELTA = 0
DICTIONARY = 1
FREQUENCY = 2
FORM_NAMES = ("delta", "dictionary", "frequency")
ALL_FORMS = 0b111

OPCODE_FORM_MASK = 0x01
OPCODE_ERROR_CLEAR = 0x02
OPCODE_SEQUENCE_BASE = 0x03
LANES = 8


class ModelError(Exception):
    pass


class DecodeError(ModelError):
    pass


def set_of(value):
    value &= WORD_MASK
    result = 0
    for shift in range(0, 63, 7):
        result ^= (value >> shift) & 0x7F
    return result ^ (value >> 63)


def index_width(depth):
    if not 8 <= depth <= 24:
        raise ModelError("FREQ_DEPTH %d outside 8 to 24" % depth)
    return (depth - 1).bit_length()


def zigzag(previous, current):
    delta = (current - previous) & WORD_MASK
    sign = WORD_MASK if delta >> 63 else 0
    return ((delta << 1) & WORD_MASK) ^ sign


def unzigzag(previous, code):
    delta = (code >> 1) ^ (WORD_MASK if code & 1 else 0)
    return (previous + delta) & WORD_MASK


def beats_for(payload_bits):
    return -(-(HEADER_BITS + payload_bits) // BEAT_BITS)


# Dictionary of one page

class Dictionary:
    def __init__(self):
        self.valid = [[False] * WAYS for _ in range(SETS)]
        self.value = [[0] * WAYS for _ in range(SETS)]
        self.count = [[0] * WAYS for _ in range(SETS)]

    def access(self, value):
        """Return (kind, set, way, new count) for one value in page order."""
        row = set_of(value)
        valid = self.valid[row]
        for way in range(WAYS):
            if valid[way] and self.value[row][way] == value:
                self.count[row][way] += 1
                if self.count[row][way] > MAX_COUNT:
                    raise ModelError("count above %d" % MAX_COUNT)
                return "hit", row, way, self.count[row][way]
        for way in range(WAYS):
            if not valid[way]:
                valid[way] = True
                self.value[row][way] = value
                self.count[row][way] = 1
                return "allocation", row, way, 1
        return "overflow", row, None, 0

    def literal(self, value):
        """Replay a literal as a decoder does; a present value is a coding fault."""
        row = set_of(value)
        for way in range(WAYS):
            if self.valid[row][way] and self.value[row][way] == value:
                raise DecodeError("literal 0x%016x is already in set %d way %d" % (value, row, way))

        # Leave a full set unchanged, as an overflow does
        for way in range(WAYS):
            if not self.valid[row][way]:
                self.valid[row][way] = True
                self.value[row][way] = value
                return

    def lookup(self, row, way):
        if not self.valid[row][way]:
            raise DecodeError("hit code on empty set %d way %d" % (row, way))
        return self.value[row][way]


# Frequency table ordered by count

class FrequencyTable:
    def __init__(self, depth):
        index_width(depth)
        self.depth = depth
        self.entries = []
        self.drops = 0
        self.returns = 0
        self.dropped = set()

    def update(self, slot, value, count):
        """Apply one hit or allocation whose entry now has the given count."""
        position = None
        for index, entry in enumerate(self.entries):
            if entry[0] == slot:
                position = index
                break
        if position is not None:
            entry = self.entries.pop(position)
            if entry[2] != count - 1:
                raise ModelError("table count %d, dictionary count %d" % (entry[2], count))
            entry[2] = count
            self._insert_behind(entry, count)
            return
        last = self.entries[-1][2] if len(self.entries) == self.depth else 0
        if count <= last:
            return
        if len(self.entries) == self.depth and count != last + 1:
            raise ModelError("entry outside the table overtook the last entry")
        self._insert_behind([slot, value, count], count)
        if slot in self.dropped:
            self.returns += 1
        if len(self.entries) > self.depth:
            self.dropped.add(self.entries.pop()[0])
            self.drops += 1

    def _insert_behind(self, entry, count):
        # Place behind every entry that already holds at least this count
        index = 0
        while index < len(self.entries) and self.entries[index][2] >= count:
            index += 1
        self.entries.insert(index, entry)


# Bit stream writer and reader

class BitWriter:
    def __init__(self):
        self.pieces = []
        self.length = 0

    def put(self, value, width):
        if width == 0:
            return
        if value >> width:
            raise ModelError("field 0x%x wider than %d bits" % (value, width))
        self.pieces.append((value, width))
        self.length += width

    def value(self):
        result = 0
        for value, width in reversed(self.pieces):
            result = (result << width) | value
        return result


class BitReader:
    def __init__(self, stream, length):
        self.stream = stream
        self.length = length
        self.position = 0

    def get(self, width):
        if self.position + width > self.length:
            raise DecodeError("read past the payload end at bit %d" % self.position)
        value = (self.stream >> self.position) & ((1 << width) - 1)
        self.position += width
        return value


# Page analysis and sizes

class PageAnalysis:
    def __init__(self, values, depth):
        if not 1 <= len(values) <= PAGE_VALUES:
            raise ModelError("page of %d values" % len(values))
        self.values = [value & WORD_MASK for value in values]
        self.depth = depth
        self.index_bits = index_width(depth)
        self.n = len(values)

        # Run the dictionary and the frequency table in page order
        dictionary = Dictionary()
        table = FrequencyTable(depth)
        self.codes = []
        self.literals = 0
        self.overflows = 0
        for value in self.values:
            kind, row, way, count = dictionary.access(value)
            self.codes.append((kind, row, way))
            if kind == "hit":
                table.update((row, way), value, count)
            elif kind == "allocation":
                self.literals += 1
                table.update((row, way), value, count)
            else:
                self.literals += 1
                self.overflows += 1
        self.table = [tuple(entry) for entry in table.entries]
        self.table_drops = table.drops
        self.table_returns = table.returns
        self.k = len(self.table)
        self.s = sum(entry[2] for entry in self.table)
        self.table_index = {entry[0]: index for index, entry in enumerate(self.table)}

        # Measure zigzag widths
        self.zigzags = [zigzag(self.values[i - 1], self.values[i]) for i in range(1, self.n)]
        self.w = max([code.bit_length() for code in self.zigzags], default=0)

        # Compute the three sizes
        self.sizes = (
            64 + (self.n - 1) * self.w,
            LITERAL_BITS * self.literals + HIT_BITS * (self.n - self.literals),
            64 * self.k + (1 + self.index_bits) * self.s + LITERAL_BITS * (self.n - self.s),
        )

    def choose(self, mask):
        if not 1 <= mask <= ALL_FORMS:
            raise ModelError("form mask %d" % mask)
        best = None
        for form in range(3):
            if mask >> form & 1 and (best is None or self.sizes[form] < self.sizes[best]):
                best = form
        return best

    def header_field(self, form):
        return (self.w, 0, self.k)[form]

    def payload(self, form):
        writer = BitWriter()
        if form == DELTA:
            writer.put(self.values[0], 64)
            for code in self.zigzags:
                writer.put(code, self.w)
        elif form == DICTIONARY:
            for value, (kind, row, way) in zip(self.values, self.codes):
                if kind == "hit":
                    writer.put(row << 1 | way << 8, HIT_BITS)
                else:
                    writer.put(value << 1 | 1, LITERAL_BITS)
        else:
            for entry in self.table:
                writer.put(entry[1], 64)
            for value, (kind, row, way) in zip(self.values, self.codes):
                index = self.table_index.get((row, way)) if kind != "overflow" else None
                if index is None:
                    writer.put(value << 1 | 1, LITERAL_BITS)
                else:
                    writer.put(index << 1, 1 + self.index_bits)
        if writer.length != self.sizes[form]:
            raise ModelError("%s form emits %d bits, its size is %d"
                             % (FORM_NAMES[form], writer.length, self.sizes[form]))
        return writer.value(), writer.length


def make_header(form, n, field, payload_bits, sequence, lane):
    if not 1 <= n <= PAGE_VALUES:
        raise ModelError("n %d" % n)
    return (form | (n & 0x3FF) << 2 | field << 12 | payload_bits << 19
            | (sequence & 0xFFFF) << 35 | (lane & 7) << 51)


def pack_beats(stream, total_bits):
    return [(stream >> (BEAT_BITS * index)) & BEAT_MASK for index in range(-(-total_bits // BEAT_BITS))]


class Page:
    """One encoded page of one lane."""

    def __init__(self, values, mask, sequence, lane, depth, check_all_forms=True):
        self.analysis = PageAnalysis(values, depth)
        self.values = self.analysis.values
        self.mask = mask
        self.sequence = sequence & 0xFFFF
        self.lane = lane
        self.depth = depth
        self.form = self.analysis.choose(mask)
        self.sizes = self.analysis.sizes
        self.beats = self.encode(self.form)

        # Decode every form of the page as a check of the model
        forms = range(3) if check_all_forms else (self.form,)
        for form in forms:
            beats = self.beats if form == self.form else self.encode(form)
            pages = decode_beats(beats, depth)
            if len(pages) != 1:
                raise ModelError("%s form decodes to %d pages" % (FORM_NAMES[form], len(pages)))
            decoded = pages[0]
            if decoded.values != self.values:
                raise ModelError("%s form round trip differs" % FORM_NAMES[form])
            if (decoded.sequence, decoded.lane, decoded.form) != (self.sequence, lane, form):
                raise ModelError("%s form header differs" % FORM_NAMES[form])

    def encode(self, form):
        payload, length = self.analysis.payload(form)
        header = make_header(form, self.analysis.n, self.analysis.header_field(form), length,
                             self.sequence, self.lane)
        return pack_beats(header | payload << HEADER_BITS, HEADER_BITS + length)

    @property
    def n(self):
        return self.analysis.n

    def describe(self):
        a = self.analysis
        return ("seq %d n %d mask %d form %s sizes %d/%d/%d W %d K %d S %d L %d beats %d"
                % (self.sequence, a.n, self.mask, FORM_NAMES[self.form], a.sizes[0], a.sizes[1],
                   a.sizes[2], a.w, a.k, a.s, a.literals, len(self.beats)))


# Decoder

class DecodedPage:
    def __init__(self, form, n, field, payload_bits, sequence, lane, values, beats):
        self.form = form
        self.n = n
        self.field = field
        self.payload_bits = payload_bits
        self.sequence = sequence
        self.lane = lane
        self.values = values
        self.beats = beats


def decode_beats(beats, depth):
    """Rebuild every page in one lane's beats, in order."""
    index_bits = index_width(depth)
    pages = []
    position = 0
    while position < len(beats):
        header = beats[position] & WORD_MASK
        form = header & 3
        n = header >> 2 & 0x3FF
        field = header >> 12 & 0x7F
        payload_bits = header >> 19 & 0xFFFF
        sequence = header >> 35 & 0xFFFF
        lane = header >> 51 & 7
        if header >> 54:
            raise DecodeError("header bits 63:54 set")
        if form == 3:
            raise DecodeError("form number 3")
        if not 1 <= n <= PAGE_VALUES:
            raise DecodeError("page of %d values" % n)
        count = beats_for(payload_bits)
        if position + count > len(beats):
            raise DecodeError("page needs %d beats, %d left" % (count, len(beats) - position))
        stream = 0
        for index in range(count):
            stream |= beats[position + index] << (BEAT_BITS * index)
        total = HEADER_BITS + payload_bits
        if stream >> total:
            raise DecodeError("padding above bit %d is not zero" % total)
        reader = BitReader(stream >> HEADER_BITS, payload_bits)

        # Undo the form
        values = []
        if form == DELTA:
            if field > 64 or (n == 1 and field != 0):
                raise DecodeError("delta width %d" % field)
            values.append(reader.get(64))
            for _ in range(n - 1):
                values.append(unzigzag(values[-1], reader.get(field)))
            codes = [zigzag(values[i - 1], values[i]) for i in range(1, n)]
            if max([code.bit_length() for code in codes], default=0) != field:
                raise DecodeError("delta width %d is not the widest code" % field)
        elif form == DICTIONARY:
            if field != 0:
                raise DecodeError("dictionary page with field %d" % field)
            dictionary = Dictionary()
            for _ in range(n):
                if reader.get(1):
                    value = reader.get(64)
                    dictionary.literal(value)
                else:
                    row = reader.get(7)
                    way = reader.get(2)
                    value = dictionary.lookup(row, way)
                values.append(value)
        else:
            if not 1 <= field <= depth:
                raise DecodeError("frequency table of %d entries" % field)
            table = [reader.get(64) for _ in range(field)]
            for _ in range(n):
                if reader.get(1):
                    values.append(reader.get(64))
                else:
                    index = reader.get(index_bits)
                    if index >= field:
                        raise DecodeError("table index %d of %d" % (index, field))
                    values.append(table[index])
        if reader.position != payload_bits:
            raise DecodeError("payload has %d bits, codes use %d" % (payload_bits, reader.position))

        # Repeat the encoder on the decoded values
        analysis = PageAnalysis(values, depth)
        if analysis.sizes[form] != payload_bits:
            raise DecodeError("payload field %d, size of the form %d" % (payload_bits, analysis.sizes[form]))
        if analysis.header_field(form) != field:
            raise DecodeError("header field %d, expected %d" % (field, analysis.header_field(form)))
        pages.append(DecodedPage(form, n, field, payload_bits, sequence, lane, values, count))
        position += count
    return pages


def check_stream(beats, pages, depth):
    """Raise ModelError unless the beats decode to exactly these pages."""
    try:
        decoded = decode_beats(beats, depth)
    except DecodeError as error:
        raise ModelError("stream does not decode: %s" % error)
    if len(decoded) != len(pages):
        raise ModelError("stream holds %d pages, %d were sent" % (len(decoded), len(pages)))
    for number, (got, page) in enumerate(zip(decoded, pages)):
        if got.values != page.values:
            raise ModelError("page %d decodes to other values" % number)
        if (got.form, got.sequence, got.lane) != (page.form, page.sequence, page.lane):
            raise ModelError("page %d header differs" % number)


# Lane model

class LaneModel:
    """Expected pages and beats of one lane for a stream of values and settings."""

    def __init__(self, lane, depth, check_all_forms=True):
        self.lane = lane
        self.depth = depth
        self.check_all_forms = check_all_forms
        self.segments = [[]]
        self.pages = []
        self.page_segments = []
        self.reset()

    def reset(self):
        self.mask = ALL_FORMS
        self.next_sequence = 0
        self.current = []
        self.page_mask = None
        self.page_sequence = None

    def reset_segment(self):
        self.reset()
        self.segments.append([])

    def set_mask(self, mask):
        self.mask = mask

    def load_sequence(self, base):
        self.next_sequence = base & 0xFFFF

    def value(self, value, last):
        if not self.current:
            self.page_mask = self.mask
            self.page_sequence = self.next_sequence
            self.next_sequence = (self.next_sequence + 1) & 0xFFFF
        self.current.append(value & WORD_MASK)
        if last or len(self.current) == PAGE_VALUES:
            self.finish()

    def finish(self):
        page = Page(self.current, self.page_mask, self.page_sequence, self.lane, self.depth,
                    self.check_all_forms)
        beats = page.beats
        self.segments[-1].extend((beat, index == len(beats) - 1) for index, beat in enumerate(beats))
        self.pages.append(page)
        self.page_segments.append(len(self.segments) - 1)
        self.current = []

    def verify(self):
        """Decode each segment's beat stream and compare it with the pages sent."""
        for index, segment in enumerate(self.segments):
            sent = [page for page, owner in zip(self.pages, self.page_segments) if owner == index]
            check_stream([beat for beat, _ in segment], sent, self.depth)

    @property
    def open_values(self):
        return len(self.current)


# Configuration beat decoder

def decode_configuration(data):
    """Return (opcode, settings) or raise ModelError for an erroneous beat."""
    opcode = data & 0xFF
    if opcode == OPCODE_FORM_MASK:
        if data >> 32:
            raise ModelError("form mask beat with reserved bits set")
        masks = [(data >> (8 + 3 * lane)) & 7 for lane in range(LANES)]
        if 0 in masks:
            raise ModelError("zero form mask for lane %d" % masks.index(0))
        return opcode, masks
    if opcode == OPCODE_ERROR_CLEAR:
        if data >> 8:
            raise ModelError("error clear beat with reserved bits set")
        return opcode, None
    if opcode == OPCODE_SEQUENCE_BASE:
        if data >> 136:
            raise ModelError("sequence base beat with reserved bits set")
        return opcode, [(data >> (8 + 16 * lane)) & 0xFFFF for lane in range(LANES)]
    raise ModelError("unknown opcode 0x%02x" % opcode)


def form_mask_beat(masks):
    data = OPCODE_FORM_MASK
    for lane, mask in enumerate(masks):
        data |= (mask & 7) << (8 + 3 * lane)
    return data


def sequence_base_beat(bases):
    data = OPCODE_SEQUENCE_BASE
    for lane, base in enumerate(bases):
        data |= (base & 0xFFFF) << (8 + 16 * lane)
    return data


def row_beat(values):
    data = 0
    for lane, value in enumerate(values):
        data |= (value & WORD_MASK) << (64 * lane)
    return data


# Top model

class TopModel:
    """Expected beats of every lane and error flag states for a top-level stream."""

    def __init__(self, depth, check_all_forms=True):
        self.depth = depth
        self.lanes = [LaneModel(lane, depth, check_all_forms) for lane in range(LANES)]
        self.error = False
        self.errors_seen = []

    def beat(self, data, user, last):
        if user:
            self.configure(data)
            return
        for lane, model in enumerate(self.lanes):
            model.value((data >> (64 * lane)) & WORD_MASK, last)

    def configure(self, data):
        try:
            opcode, settings = decode_configuration(data)
        except ModelError as error:
            self.error = True
            self.errors_seen.append(str(error))
            return
        if opcode == OPCODE_FORM_MASK:
            for model, mask in zip(self.lanes, settings):
                model.set_mask(mask)
        elif opcode == OPCODE_ERROR_CLEAR:
            self.error = False
        else:
            for model, base in zip(self.lanes, settings):
                model.load_sequence(base)

    def reset(self):
        self.error = False
        for model in self.lanes:
            model.reset_segment()


# Page listing of a beat file

def main():
    import argparse

    parser = argparse.ArgumentParser(description="List the pages in a file of output beats")
    parser.add_argument("file", help="beat file in the lane_out.hex format")
    parser.add_argument("--depth", type=int, default=16, help="FREQ_DEPTH of the lane")
    arguments = parser.parse_args()

    # Split the file into segments at reset marks
    segments = [[]]
    with open(arguments.file) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            word = int(line, 16)
            kind = word >> BEAT_BITS
            if kind == 1:
                segments.append([])
            elif kind in (0, 2):
                segments[-1].append(word & BEAT_MASK)

    # Decode and list every page
    for number, segment in enumerate(segments):
        print("segment %d: %d beats" % (number, len(segment)))
        for page in decode_beats(segment, arguments.depth):
            print("  lane %d seq %d form %s n %d field %d payload %d beats %d first 0x%016x"
                  % (page.lane, page.sequence, FORM_NAMES[page.form], page.n, page.field,
                     page.payload_bits, page.beats, page.values[0]))


if __name__ == "__main__":
    main()
