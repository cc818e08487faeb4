import argparse
import sys
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

from capbuf_model import READERS, STREAMS, CapbufModel

DEFAULT_CREDIT_DELAY = 4
LONG_WINDOW = 256
LONE_WINDOW = 1024


@dataclass
class Case:
    name: str = ""
    revision_only: str = None
    arms: list = field(default_factory=list)  # (slot, stream, tag, start_ts, length)
    rearms: list = field(default_factory=list)  # (edge, done, slot, stream, tag, start_ts, length)
    bursts: list = field(default_factory=list)  # (stream, first_edge, beats, tag, ts0)
    requests: list = field(default_factory=lambda: [[] for _ in range(READERS)])
    delays: dict = field(default_factory=dict)
    holds: list = field(default_factory=list)  # (reader, from_edge, to_edge)
    last_edge: int = 0


@dataclass
class Request:
    earliest: int
    slot: int
    offset: int
    count: int
    id: int
    accepted: int = None


@dataclass
class Run:
    case: Case
    model: CapbufModel
    taken: list  # beats taken at edges <= last_edge, in trace order
    writing: set  # (stream, ingress edge) of every written beat
    accepted: list  # per reader, its requests with their acceptance edges


def parse_case(text, name=""):
    case = Case(name=name)
    for number, line in enumerate(text.splitlines(), 1):
        tokens = line.split(" ")
        keyword, values = tokens[0], tokens[1:]
        if keyword == "revision" and number == 1:
            case.revision_only = values[0]
        elif keyword == "arm":
            slot, stream, tag, start_ts, length = values
            case.arms.append((int(slot), int(stream), int(tag), int(start_ts, 16), int(length)))
        elif keyword == "rearm":
            edge, done, slot, stream, tag, start_ts, length = values
            case.rearms.append((int(edge), int(done), int(slot), int(stream), int(tag), int(start_ts, 16),
                                int(length)))
        elif keyword == "burst":
            stream, first, beats, tag, ts0 = values
            case.bursts.append((int(stream), int(first), int(beats), int(tag), int(ts0, 16)))
        elif keyword == "request":
            reader, earliest, slot, offset, count, ident = map(int, values)
            case.requests[reader].append(Request(earliest, slot, offset, count, ident))
        elif keyword == "credit":
            reader, delay = map(int, values)
            case.delays[reader] = delay
        elif keyword == "hold":
            case.holds.append(tuple(map(int, values)))
        elif keyword == "end":
            case.last_edge = int(values[0])
        else:
            raise ValueError(f"{name}:{number}: cannot read '{line}'")
    return case


def read_case(path):
    path = Path(path)
    return parse_case(path.read_text(), path.name.removesuffix(".case"))


def run(case, revision, banks=8, commands=(), rearm_late=False):
    """Run a case; commands are extra (method, edge, arguments) slot commands, such as re-arms.

    The testbench gives a case's rearm line over AHB, so it can act anywhere from its start edge
    to its done edge. The model acts on it before the start edge, or with rearm_late before the
    edge after the done edge."""
    model = CapbufModel(revision, banks)
    for arm in case.arms:
        if not model.arm(*arm):
            raise ValueError(f"{case.name}: arm {arm} is refused")
    for edge, done, *arm in case.rearms:
        if not model.arm(*arm, edge=done + 1 if rearm_late else edge):
            raise ValueError(f"{case.name}: arm {arm} at edge {edge} is refused")
    for method, edge, arguments in commands:
        getattr(model, method)(*arguments, edge=edge)

    stream_beats = {}
    for stream, first, beats, tag, ts0 in case.bursts:
        for i in range(beats):
            if (stream, first + i) in stream_beats:
                raise ValueError(f"{case.name}: bursts of stream {stream} overlap")
            stream_beats[(stream, first + i)] = (tag, ts0 + i)

    requests = [deque(Request(**vars(r)) for r in reader) for reader in case.requests]
    available = [reader[0].earliest if reader else None for reader in requests]
    accepted_requests = [[] for _ in range(READERS)]
    delays = [case.delays.get(r, DEFAULT_CREDIT_DELAY) for r in range(READERS)]
    due = [deque() for _ in range(READERS)]
    taken = []

    for t in range(case.last_edge + 1):
        presented = {}
        for r in range(READERS):
            if requests[r] and t >= available[r]:
                request = requests[r][0]
                presented[r] = (request.slot, request.offset, request.count, request.id)

        pulses = set()
        for r in range(READERS):
            held = any(reader == r and first <= t <= last for reader, first, last in case.holds)
            if due[r] and due[r][0] <= t and not held:
                due[r].popleft()
                pulses.add(r)

        beats = [stream_beats.get((s, t)) for s in range(STREAMS)]
        accepted, beats_taken = model.step(beats, presented, pulses)

        for r in accepted:
            request = requests[r].popleft()
            request.accepted = t
            accepted_requests[r].append(request)
            if requests[r]:
                available[r] = max(requests[r][0].earliest, t + 1)
        for beat in beats_taken:
            due[beat.lane].append(t + delays[beat.lane])
        taken.extend(sorted(beats_taken, key=lambda beat: beat.lane))

    return Run(case, model, taken, set(model.written_bank), accepted_requests)


def trace_lines(case_run):
    return [f"{b.taken} {b.lane} {b.id} {int(b.last)} {int(b.error)} {b.stream} {b.ts:x}"
            for b in case_run.taken]


def write_trace(case_run, path):
    Path(path).write_text("".join(line + "\n" for line in trace_lines(case_run)))


def measure_figures(case_run):
    """Compute the three sign-off figures of a workload run.

    Every figure is taken from what is seen at the ports: request acceptance
    edges (valid and ready high), the edges at which beats are taken
    (rdlane_valid high) and the stream beats that are written (obs valid while
    a slot of that stream is capturing or starts). A beat taken at edge F was
    granted at F - 5, and the write that can block that grant has ingress edge
    F - 8, so "both streams write for F" means both streams have a written
    beat at ingress edge F - 8.

    read_latency_cycles
        A window is a latency probe when it is accepted at edge A while every
        window accepted before it, on any reader, has taken its last beat at an
        edge <= A, no other window is accepted until its first beat is taken
        at edge F, that first beat is a data beat, and both streams write at
        every ingress edge from A - 1 to F. The figure is the largest F - A
        over all probes, so probes at every first-beat bank phase give the
        worst case, which is a first beat that meets a write of its bank.

    reader_beats_per_cycle
        A window of exactly 1,024 beats (count 1,023) whose beats are all data
        beats, accepted at edge A with its last beat taken at edge F1, while no
        other lane takes a beat at edges A to F1 and both streams write for
        every edge A + 7 to F1. Its rate is 1,024 / (F1 - A - 6), counted from
        edge A + 7, at which the first beat is taken without a stall, so the
        stall of a first beat that meets a write is included. The figure is
        the lowest rate over such windows.

    aggregate_beats_per_cycle
        For each of the eight lanes, its busy span runs from the first to the
        last taken beat of its windows of at least 256 beats. The measured
        edges are those that lie in all eight spans and for which both streams
        write. The figure is the number of data beats taken on all lanes at
        the measured edges, divided by the number of measured edges.

    A figure without a probe, window or measured edge is None.
    """
    writing = case_run.writing
    windows = sorted((w for w in case_run.model.windows if w.beats), key=lambda w: w.accepted)
    taken = case_run.taken
    last_edge = case_run.case.last_edge

    def both_write(first, last):
        return all((s, e) in writing for s in range(STREAMS) for e in range(first, last + 1))

    def finished(w):
        return w.beats[-1].last and w.beats[-1].taken <= last_edge

    # latency probes
    latency = None
    for w in windows:
        first = w.beats[0]
        if first.error or first.taken > last_edge:
            continue
        a, f = w.accepted, first.taken
        others = [v for v in case_run.model.windows if v is not w]
        if any(v.accepted < a and not (v.beats and finished(v) and v.beats[-1].taken <= a)
               for v in others):
            continue
        if any(a <= v.accepted <= f for v in others):
            continue
        if not both_write(a - 1, f):
            continue
        latency = max(latency or 0, f - a)

    # lone reader
    reader_rate = None
    for w in windows:
        if w.count + 1 != LONE_WINDOW or not finished(w) or any(b.error for b in w.beats):
            continue
        a, f1 = w.accepted, w.beats[-1].taken
        if any(b.lane != w.reader and a <= b.taken <= f1 for b in taken):
            continue
        if not both_write(a + 7 - 8, f1 - 8):
            continue
        rate = LONE_WINDOW / (f1 - a - 6)
        reader_rate = rate if reader_rate is None else min(reader_rate, rate)

    # eight readers
    aggregate = None
    spans = []
    for r in range(READERS):
        beats = [b for w in windows if w.reader == r and w.count + 1 >= LONG_WINDOW
                 for b in w.beats if b.taken <= last_edge]
        if beats:
            spans.append((min(b.taken for b in beats), max(b.taken for b in beats)))
    if len(spans) == READERS:
        first = max(span[0] for span in spans)
        last = min(span[1] for span in spans)
        measured = {e for e in range(first, last + 1) if both_write(e - 8, e - 8)}
        if measured:
            beats = sum(1 for b in taken if b.taken in measured and not b.error)
            aggregate = beats / len(measured)

    return {"aggregate_beats_per_cycle": aggregate,
            "reader_beats_per_cycle": reader_rate,
            "read_latency_cycles": latency}


def format_figures(figures):
    lines = []
    for name, value in figures.items():
        if value is None:
            lines.append(f"{name} n/a")
        elif isinstance(value, float):
            lines.append(f"{name} {value:.4f}")
        else:
            lines.append(f"{name} {value}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Run a trace case through the capture buffer model.")
    parser.add_argument("case", help="the .case file")
    parser.add_argument("--revision", choices=["A0", "B0"], action="append",
                        help="revision to run (repeatable; default both)")
    parser.add_argument("--banks", type=int, default=8)
    parser.add_argument("--out", help="directory of the traces (default: beside the case)")
    parser.add_argument("--no-trace", action="store_true", help="write no trace file")
    parser.add_argument("--figures", action="store_true", help="print the workload figures")
    arguments = parser.parse_args()

    case_path = Path(arguments.case)
    case = read_case(case_path)
    out = Path(arguments.out) if arguments.out else case_path.parent
    for revision in arguments.revision or ["A0", "B0"]:
        if case.revision_only and case.revision_only != revision:
            continue
        case_run = run(case, revision, arguments.banks)
        if not arguments.no_trace:
            write_trace(case_run, out / f"{case.name}.{revision.lower()}.trace")
        print(f"{case.name} {revision}: {len(case_run.taken)} beats")
        if arguments.figures:
            for line in format_figures(measure_figures(case_run)):
                print(f"  {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
