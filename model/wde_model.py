#!/usr/bin/env python3
import argparse
import json
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

PACKAGE_PATH = Path(__file__).resolve().parents[1] / "rtl" / "wde_pkg.sv"


def read_package(path=PACKAGE_PATH):
    text = path.read_text()
    constants = {}
    for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text):
        constants[name] = int(value)
    for name, value in re.findall(r"localparam\s+logic\s*\[[^\]]*\]\s*(\w+)\s*=\s*\d+'d(\d+)\s*;", text):
        constants[name] = int(value)
    return constants


PACKAGE = read_package()
NUM_PORTS = PACKAGE["NUM_PORTS"]
SLOTS_PER_PORT = PACKAGE["SLOTS_PER_PORT"]
CONTEXTS = PACKAGE["CONTEXTS"]
SGE_ENTRIES = PACKAGE["SGE_ENTRIES"]
FRAME_PAYLOAD_MAX = PACKAGE["FRAME_PAYLOAD_MAX"]
KIND_XFER_RDY = PACKAGE["KIND_XFER_RDY"]
KIND_FIRST_BURST = PACKAGE["KIND_FIRST_BURST"]
STATUS_CODES = {name[len("STATUS_"):]: value for name, value in PACKAGE.items() if name.startswith("STATUS_")}

LENGTH_MAX = (1 << 24) - 1
HOST_PAGE = 4096
BEAT_BYTES = 32
HEADER_BYTES = 24
FRAME_TYPE_DATA = 0x01
AXI_SIZE = 5
AXI_BURST_INCR = 1
AXI_CACHE = 0b0010
AXI_PROT = 0b000


class CaseError(Exception):
    pass


def number(value):
    if isinstance(value, bool):
        raise CaseError(f"expected a number, got {value!r}")
    if isinstance(value, int):
        return value
    if isinstance(value, str):
        return int(value.replace("_", ""), 0)
    raise CaseError(f"expected a number, got {value!r}")


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


# record formats

@dataclass
class Descriptor:
    kind: int
    context: int
    tptt: int
    offset: int
    length: int

    @classmethod
    def from_bits(cls, data):
        return cls(kind=bits(data, 1, 0), context=bits(data, 9, 2), tptt=bits(data, 31, 16),
                   offset=bits(data, 63, 32), length=bits(data, 95, 64))

    def to_bits(self):
        return (self.kind | self.context << 2 | self.tptt << 16 | self.offset << 32
                | self.length << 64)


@dataclass
class Context:
    destination: int = 0
    initiator_tag: int = 0
    port: int = 0
    valid: bool = False
    first_burst: bool = False
    first_sge: int = 0
    sge_count: int = 0
    hashed_destination: int = 0
    expected_length: int = 0
    next_offset: int = 0

    @classmethod
    def from_words(cls, words):
        word0, word1, word2 = words
        return cls(destination=word0,
                   initiator_tag=bits(word1, 15, 0),
                   port=bits(word1, 18, 16),
                   valid=bool(bits(word1, 19, 19)),
                   first_burst=bool(bits(word1, 20, 20)),
                   first_sge=bits(word1, 29, 21),
                   sge_count=bits(word1, 39, 30),
                   hashed_destination=bits(word1, 63, 40),
                   expected_length=bits(word2, 31, 0),
                   next_offset=bits(word2, 63, 32))

    def to_words(self):
        word1 = (self.initiator_tag | self.port << 16 | int(self.valid) << 19
                 | int(self.first_burst) << 20 | self.first_sge << 21 | self.sge_count << 30
                 | self.hashed_destination << 40)
        return [self.destination, word1, self.expected_length | self.next_offset << 32]


@dataclass
class Sge:
    address: int = 0
    length: int = 0

    @classmethod
    def from_words(cls, words):
        low, high = words
        return cls(address=low, length=bits(high, 31, 0))

    def to_words(self):
        return [self.address, self.length]


@dataclass
class Read:
    port: int
    address: int
    length: int
    context: int
    tptt: int
    frame_offset: int

    @property
    def arlen(self):
        return (self.address % BEAT_BYTES + self.length + BEAT_BYTES - 1) // BEAT_BYTES - 1

    def describe(self):
        return {"port": self.port, "address": f"0x{self.address:x}", "length": self.length,
                "arid": self.port, "arlen": self.arlen, "arsize": AXI_SIZE,
                "arburst": AXI_BURST_INCR, "arcache": AXI_CACHE, "arprot": AXI_PROT,
                "context": self.context, "tptt": self.tptt, "frame_offset": self.frame_offset}


@dataclass
class Frame:
    offset: int
    length: int
    status: str = "OK"
    reads: list = field(default_factory=list)
    words: list = field(default_factory=list)
    keep: list = field(default_factory=list)

    @property
    def fill(self):
        return -self.length % 4

    def describe(self):
        return {"offset": self.offset, "length": self.length, "fill": self.fill,
                "word_count": len(self.words), "last_keep": self.keep[-1],
                "words": [f"0x{word:016x}" for word in self.words], "keep": list(self.keep)}


@dataclass
class Grant:
    port: int
    destination: int
    context: int
    tptt: int
    frames: list
    next_frame: int = 0
    status: str = "OK"
    planned_at_failure: int | None = None
    failed: bool = False


def done_entry(status, port, context, tptt):
    code = STATUS_CODES[status]
    register = 1 << 31 | code << 27 | port << 24 | context << 16 | tptt
    return {"status": status, "code": code, "port": port, "context": context, "tptt": tptt,
            "register": f"0x{register:08x}"}


# host memory

class HostMemory:
    """Explicit regions over a default byte pattern: the XOR of the address's eight bytes."""

    def __init__(self, regions=(), errors=()):
        self.bytes = {}
        for region in regions:
            address = number(region["address"])
            if "hex" in region:
                data = bytes.fromhex(region["hex"].replace(" ", ""))
            else:
                start = number(region.get("start", 0))
                data = bytes((start + k) & 0xFF for k in range(number(region["length"])))
            for k, value in enumerate(data):
                self.bytes[address + k] = value
        self.errors = [(number(e["address"]), number(e["address"]) + number(e["length"])) for e in errors]

    @staticmethod
    def pattern(address):
        value = 0
        for shift in range(0, 64, 8):
            value ^= (address >> shift) & 0xFF
        return value

    def read(self, address, length):
        return bytes(self.bytes.get(a, self.pattern(a)) for a in range(address, address + length))

    def read_fails(self, address, length):
        first_beat = address // BEAT_BYTES * BEAT_BYTES
        end_beat = (address + length + BEAT_BYTES - 1) // BEAT_BYTES * BEAT_BYTES
        return any(start < end_beat and first_beat < end for start, end in self.errors)


# frame image

def big_endian(value, count):
    return list(value.to_bytes(count, "big"))


def frame_image(frame, context, tptt, source_hash, payload):
    header = ([FRAME_TYPE_DATA] + big_endian(context.hashed_destination, 3) + [0]
              + big_endian(source_hash, 3) + [0, 0, 0] + [frame.fill] + [0, 0, 0, 0]
              + big_endian(context.initiator_tag, 2) + big_endian(tptt, 2)
              + big_endian(frame.offset, 4))
    image = bytes(header) + payload + bytes(frame.fill)
    dwords = len(image) // 4
    words = []
    keep = []
    for start in range(0, len(image), 8):
        chunk = image[start:start + 8]
        keep.append(0b11 if len(chunk) == 8 else 0b01)
        words.append(int.from_bytes(chunk.ljust(8, b"\0"), "little"))
    assert len(words) == (HEADER_BYTES + frame.length + frame.fill + 7) // 8
    assert dwords % 2 == (keep[-1] == 0b01)
    return words, keep


# case loading

@dataclass
class Case:
    contexts: dict
    sges: dict
    memory: HostMemory
    source_hash: int
    open_answers: dict
    sequence: list
    expected: dict
    name: str = ""


def load_context(entry):
    if "words" in entry:
        return Context.from_words([number(w) for w in entry["words"]])
    context = Context()
    for key, value in entry.items():
        if not hasattr(context, key):
            raise CaseError(f"unknown context field {key}")
        setattr(context, key, value if isinstance(value, bool) else number(value))
    return context


def load_sge(entry):
    if "words" in entry:
        return Sge.from_words([number(w) for w in entry["words"]])
    return Sge(address=number(entry["address"]), length=number(entry["length"]))


def load_descriptor(entry):
    if "desc_data" in entry:
        return Descriptor.from_bits(number(entry["desc_data"]))
    return Descriptor(kind=number(entry.get("kind", KIND_XFER_RDY)), context=number(entry["context"]),
                      tptt=number(entry["tptt"]), offset=number(entry["offset"]),
                      length=number(entry["length"]))


def load_case(source):
    path = Path(source)
    data = json.loads(path.read_text())
    contexts = {number(k): load_context(v) for k, v in data.get("contexts", {}).items()}
    sges = {number(k): load_sge(v) for k, v in data.get("sges", {}).items()}
    for index in contexts:
        if not 0 <= index < CONTEXTS:
            raise CaseError(f"context index {index} out of range")
    for index in sges:
        if not 0 <= index < SGE_ENTRIES:
            raise CaseError(f"SGE index {index} out of range")
    open_answers = {number(k): list(v) for k, v in data.get("open_answers", {}).items()}
    for answers in open_answers.values():
        for answer in answers:
            if answer not in ("accept", "reject"):
                raise CaseError(f"unknown OPEN answer {answer}")
    return Case(contexts=contexts, sges=sges,
                memory=HostMemory(data.get("memory", ()), data.get("host_errors", ())),
                source_hash=number(data.get("source_hash", 0)), open_answers=open_answers,
                sequence=data["sequence"], expected=data.get("expected", {}), name=path.stem)


# engine

class Engine:
    def __init__(self, case):
        self.case = case
        self.contexts = {k: Context(**vars(v)) for k, v in case.contexts.items()}
        self.sges = {k: Sge(**vars(v)) for k, v in case.sges.items()}
        self.answers = {port: list(case.open_answers.get(port, [])) for port in range(NUM_PORTS)}
        self.reads = {port: [] for port in range(NUM_PORTS)}
        self.frames = {port: [] for port in range(NUM_PORTS)}
        self.connection = {port: [] for port in range(NUM_PORTS)}
        self.grant_done = {port: [] for port in range(NUM_PORTS)}
        self.check_done = []
        self.queue = {port: [] for port in range(NUM_PORTS)}
        self.connected = {port: None for port in range(NUM_PORTS)}
        self.sent = {port: 0 for port in range(NUM_PORTS)}
        self.link_in_reset = set()
        self.grants = []

    def context(self, index):
        return self.contexts.get(index, Context())

    def sge(self, index):
        return self.sges.get(index, Sge())

    # check stage

    def check(self, descriptor):
        context = self.context(descriptor.context)
        if descriptor.kind not in (KIND_XFER_RDY, KIND_FIRST_BURST):
            return "BAD_KIND"
        if not context.valid:
            return "CONTEXT_INVALID"
        if descriptor.kind == KIND_FIRST_BURST and (not context.first_burst or descriptor.offset != 0):
            return "BAD_KIND"
        if descriptor.offset != context.next_offset:
            return "OFFSET_MISMATCH"
        if (descriptor.length == 0 or descriptor.length > LENGTH_MAX
                or descriptor.offset + descriptor.length > context.expected_length):
            return "LENGTH_ERROR"
        if context.port in self.link_in_reset:
            return "LINK_RESET"
        return "OK"

    def post_check_done(self, status, descriptor, port):
        self.check_done.append(done_entry(status, port, descriptor.context, descriptor.tptt))

    def descriptor(self, descriptor, planned_at_failure=None):
        context = self.context(descriptor.context)
        status = self.check(descriptor)
        if status != "OK":
            if planned_at_failure is not None:
                raise CaseError(f"tptt 0x{descriptor.tptt:04x} gives planned_at_failure but ends {status} at the check")
            self.post_check_done(status, descriptor, context.port)
            return

        context.next_offset = descriptor.offset + descriptor.length
        frames = self.plan(descriptor, context)
        grant = Grant(port=context.port, destination=context.destination, context=descriptor.context,
                      tptt=descriptor.tptt, frames=frames, planned_at_failure=planned_at_failure)
        self.queue[context.port].append(grant)
        self.grants.append(grant)

    # walker

    def segments(self, context):
        position = 0
        for k in range(context.sge_count):
            entry = self.sge((context.first_sge + k) % SGE_ENTRIES)
            if entry.length == 0:
                continue
            yield position, position + entry.length, entry.address
            position += entry.length

    def plan(self, descriptor, context):
        segments = list(self.segments(context))
        sgl_end = segments[-1][1] if segments else 0
        grant_end = descriptor.offset + descriptor.length
        frames = []
        for frame_start in range(descriptor.offset, grant_end, FRAME_PAYLOAD_MAX):
            frame_end = min(frame_start + FRAME_PAYLOAD_MAX, grant_end)
            frame = Frame(offset=frame_start, length=frame_end - frame_start)
            payload = bytearray()
            position = frame_start
            covered_end = min(frame_end, sgl_end)
            for segment_start, segment_end, address in segments:
                while segment_start <= position < min(segment_end, covered_end):
                    host = address + position - segment_start
                    length = min(segment_end, covered_end) - position
                    length = min(length, HOST_PAGE - host % HOST_PAGE)
                    read = Read(port=context.port, address=host, length=length,
                                context=descriptor.context, tptt=descriptor.tptt,
                                frame_offset=frame_start)
                    frame.reads.append(read)
                    self.reads[context.port].append(read)
                    payload += self.case.memory.read(host, length)
                    if self.case.memory.read_fails(host, length):
                        frame.status = "HOST_ERROR"
                    position += length
            frames.append(frame)
            # the walker looks for the next entry when a read ends its SGE, so a frame that ends
            # exactly where the list ends, before the grant does, is the short frame
            if covered_end < frame_end or sgl_end == frame_end < grant_end:
                frame.status = "SGL_SHORT"
                break
            if frame.status == "OK":
                frame.words, frame.keep = frame_image(frame, context, descriptor.tptt,
                                                      self.case.source_hash, bytes(payload))
        return frames

    # scheduler and link

    def open(self, port, destination):
        answer = self.answers[port].pop(0) if self.answers[port] else "accept"
        self.connection[port].append(f"open 0x{destination:016x} {answer}")
        if answer == "accept":
            self.connected[port] = destination
        return answer == "accept"

    def close(self, port):
        if self.connected[port] is not None:
            self.connection[port].append("close")
            self.connected[port] = None

    def finish(self, port, grant, status):
        grant.status = status
        self.grant_done[port].append(done_entry(status, port, grant.context, grant.tptt))
        self.queue[port].pop(0)

    def planned_frames(self, grant, earliest, latest, status):
        """Frames of a failed grant that the walker planned before the failure was recorded.

        The model is not timed, so a case gives this count as planned_at_failure on the
        descriptor wherever the failure leaves it open.
        """
        latest = min(latest, len(grant.frames))
        count = grant.planned_at_failure
        if count is None:
            if earliest != latest:
                raise CaseError(f"tptt 0x{grant.tptt:04x} ends {status} with {earliest} to {latest} frames planned; "
                                f"give planned_at_failure")
            return earliest
        if not earliest <= count <= latest:
            raise CaseError(f"tptt 0x{grant.tptt:04x} ends {status}: planned_at_failure {count} is outside "
                            f"{earliest} to {latest}")
        return count

    def fail(self, port, grant, planned, status):
        # frames planned before the failure keep their reads, whose data are dropped;
        # later frames are never planned, so they read nothing
        dropped = {id(read) for frame in grant.frames[planned:] for read in frame.reads}
        self.reads[port] = [read for read in self.reads[port] if id(read) not in dropped]
        del grant.frames[planned:]
        grant.failed = True
        self.finish(port, grant, status)

    def run_port(self, port, stop_after=None):
        """Send queued grants until the port has sent stop_after frames, or until it runs dry."""
        queue = self.queue[port]
        while queue:
            grant = queue[0]
            if stop_after is not None and self.sent[port] == stop_after:
                return
            if self.connected[port] != grant.destination:
                self.close(port)
                if not self.open(port, grant.destination):
                    planned = self.planned_frames(grant, grant.next_frame, grant.next_frame + SLOTS_PER_PORT,
                                                  "OPEN_REJECTED")
                    self.fail(port, grant, planned, "OPEN_REJECTED")
                    continue
            while grant.next_frame < len(grant.frames):
                frame = grant.frames[grant.next_frame]
                if frame.status != "OK":
                    break
                if stop_after is not None and self.sent[port] == stop_after:
                    return
                self.frames[port].append(frame)
                self.sent[port] += 1
                grant.next_frame += 1
            if grant.next_frame == len(grant.frames):
                self.finish(port, grant, "OK")
                continue
            status = grant.frames[grant.next_frame].status
            if status == "HOST_ERROR":
                # recorded when the bad frame is discarded, while it and up to seven later frames hold slots
                planned = self.planned_frames(grant, grant.next_frame + 1, grant.next_frame + SLOTS_PER_PORT,
                                              status)
                self.fail(port, grant, planned, status)
            else:
                self.finish(port, grant, status)

    def stop_inside_grant(self, port, event):
        count = number(event["after_frames"])
        self.run_port(port, stop_after=count)
        queue = self.queue[port]
        if self.sent[port] != count or not queue:
            raise CaseError(f"{event['event']} on port {port}: the port sends only {self.sent[port]} frames")
        grant = queue[0]
        if grant.next_frame == 0 or grant.frames[grant.next_frame].status != "OK":
            raise CaseError(f"{event['event']} on port {port} must fall between two sent frames of one grant")
        return queue

    def link_reset(self, port, event):
        if "after_frames" in event:
            queue = self.stop_inside_grant(port, event)

            # unsent planned frames of every queued grant share the port's slots, and the walker
            # starts a grant only after planning the whole grant ahead of it
            free_slots = SLOTS_PER_PORT
            ahead_complete = True
            for grant in list(queue):
                latest = grant.next_frame + free_slots if ahead_complete else grant.next_frame
                planned = self.planned_frames(grant, grant.next_frame, latest, "LINK_RESET")
                free_slots -= planned - grant.next_frame
                ahead_complete = planned == len(grant.frames)
                self.fail(port, grant, planned, "LINK_RESET")
        else:
            self.run_port(port)
            self.close(port)
        self.connection[port].append("link_reset")
        self.connected[port] = None
        if event.get("hold", False):
            self.link_in_reset.add(port)

    def link_close(self, port, event):
        queue = self.stop_inside_grant(port, event)
        if len(queue) > 1 and self.answers[port][:1] == ["reject"]:
            raise CaseError(f"link_close on port {port}: a rejected reopen with later grants queued depends on timing")
        self.connection[port].append("closed_by_link")
        self.connected[port] = None

    def idle(self):
        for port in range(NUM_PORTS):
            self.run_port(port)
            self.close(port)

    # window writes

    def context_write(self, event):
        index = number(event["index"])
        self.contexts[index] = load_context(event["value"])

    def sge_write(self, event):
        index = number(event["index"])
        self.sges[index] = load_sge(event["value"])

    def run(self):
        for step in self.case.sequence:
            if "descriptor" in step:
                planned = step.get("planned_at_failure")
                self.descriptor(load_descriptor(step["descriptor"]), None if planned is None else number(planned))
                continue
            kind = step.get("event")
            port = number(step["port"]) if "port" in step else None
            if kind == "link_reset":
                self.link_reset(port, step)
            elif kind == "link_release":
                self.link_in_reset.discard(port)
            elif kind == "link_close":
                self.link_close(port, step)
            elif kind == "idle":
                self.idle()
            elif kind == "context_write":
                self.context_write(step)
            elif kind == "sge_write":
                self.sge_write(step)
            else:
                raise CaseError(f"unknown step {step}")
        self.idle()
        for grant in self.grants:
            if grant.planned_at_failure is not None and not grant.failed:
                raise CaseError(f"tptt 0x{grant.tptt:04x} gives planned_at_failure but ends {grant.status}")
        return self.result()

    def result(self):
        return {
            "reads": {p: [r.describe() for r in self.reads[p]] for p in range(NUM_PORTS) if self.reads[p]},
            "frames": {p: [f.describe() for f in self.frames[p]] for p in range(NUM_PORTS) if self.frames[p]},
            "connection": {p: self.connection[p] for p in range(NUM_PORTS) if self.connection[p]},
            "done": {
                "grant": {p: self.grant_done[p] for p in range(NUM_PORTS) if self.grant_done[p]},
                "check": self.check_done,
            },
            "contexts": {k: {"words": [f"0x{w:016x}" for w in v.to_words()]}
                         for k, v in sorted(self.contexts.items())},
        }


def run_case(case):
    return Engine(case).run()


# comparison with hand-worked expectations

def mismatches(expected, actual, path="expected"):
    """List every place where a hand-worked value differs from the model; keys left out are not compared."""
    found = []
    if isinstance(expected, dict):
        if not isinstance(actual, dict):
            return [f"{path}: expected a table, model gives {actual!r}"]
        lookup = {str(k): v for k, v in actual.items()}
        for key, value in expected.items():
            if key == "words_at":
                words = lookup.get("words", [])
                for index, word in value.items():
                    position = number(index)
                    model_word = words[position] if position < len(words) else None
                    if model_word is None or number(model_word) != number(word):
                        found.append(f"{path}.words[{position}]: expected {word}, model gives {model_word}")
                continue
            if key not in lookup:
                found.append(f"{path}.{key}: missing in the model's result")
                continue
            found += mismatches(value, lookup[key], f"{path}.{key}")
        return found
    if isinstance(expected, list):
        if not isinstance(actual, list) or len(expected) != len(actual):
            count = len(actual) if isinstance(actual, list) else actual
            return [f"{path}: expected {len(expected)} entries, model gives {count}"]
        for index, (left, right) in enumerate(zip(expected, actual)):
            found += mismatches(left, right, f"{path}[{index}]")
        return found
    if isinstance(expected, str) and expected.startswith("0x") and isinstance(actual, (str, int)):
        if number(expected) != number(actual):
            found.append(f"{path}: expected {expected}, model gives {actual}")
        return found
    if expected != actual:
        found.append(f"{path}: expected {expected!r}, model gives {actual!r}")
    return found


# command line

def print_result(result, stream):
    for port, reads in result["reads"].items():
        stream.write(f"port {port} reads\n")
        for read in reads:
            stream.write(f"  araddr {read['address']} bytes {read['length']} arlen {read['arlen']} arid {read['arid']}\n")
    for port, frames in result["frames"].items():
        for frame in frames:
            stream.write(f"port {port} frame offset {frame['offset']} length {frame['length']} "
                         f"fill {frame['fill']} words {frame['word_count']}\n")
            for index, (word, keep) in enumerate(zip(frame["words"], frame["keep"])):
                marks = ("sof " if index == 0 else "") + ("eof" if index == frame["word_count"] - 1 else "")
                stream.write(f"  {index:3d} {word} keep {keep:02b} {marks}\n".rstrip() + "\n")
    for port, events in result["connection"].items():
        stream.write(f"port {port} connection: {', '.join(events)}\n")
    for port, entries in result["done"]["grant"].items():
        for entry in entries:
            stream.write(f"port {port} done {entry['status']} context {entry['context']} tptt 0x{entry['tptt']:04x}\n")
    for entry in result["done"]["check"]:
        stream.write(f"check done {entry['status']} port {entry['port']} context {entry['context']} "
                     f"tptt 0x{entry['tptt']:04x}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Expected reads, frames, connections and done entries for a case.")
    parser.add_argument("case", help="case file (JSON)")
    parser.add_argument("--json", action="store_true", help="print the full result as JSON")
    arguments = parser.parse_args(argv)
    try:
        result = run_case(load_case(arguments.case))
    except CaseError as error:
        sys.stderr.write(f"{arguments.case}: {error}\n")
        return 2
    if arguments.json:
        json.dump(result, sys.stdout, indent=1)
        sys.stdout.write("\n")
    else:
        print_result(result, sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
