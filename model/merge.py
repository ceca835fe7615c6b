# ==========================================================================
# merge.py
# Frame realignment, merge, CRC verdict and AXI4-Stream transfers
# ==========================================================================

from dataclasses import dataclass, field

from . import phy

# Realignment window of 64 core cycles in rx_clk lines (868 ps against
# 1157 ps). Signaling pulses closer than SAFE_LINES are accepted whatever the
# clock offsets and synchronizer phases, those further than UNSAFE_LINES are
# not. The generator refuses a case that lands between the two.
WINDOW_LINES = 48
SAFE_LINES = 36
UNSAFE_LINES = 64


@dataclass
class Transfer:
    data: int
    keep: int
    last: int
    user: int

    def hex(self):
        value = (self.user << 73) | (self.last << 72) | (self.keep << 64) | self.data
        return "%019x" % value


@dataclass
class Outcome:
    transfers: list = field(default_factory=list)
    frame_starts: list = field(default_factory=list)
    delivered: list = field(default_factory=list)   # (length, tuser, bytes)
    dropped: list = field(default_factory=list)     # (line, reason)


def merge(stream_frames, enabled):
    """AXI4-Stream output of the frames that the enabled streams report.

    stream_frames maps a stream number to its receiver frames.
    """
    streams = sorted(enabled)
    count = len(streams)
    events = []
    for stream in streams:
        for frame in stream_frames[stream]:
            events.append((frame.signaling_line, stream, frame))
    events.sort(key=lambda item: (item[0], item[1]))

    outcome = Outcome()
    used = set()
    for index, (opening, stream, frame) in enumerate(events):
        if index in used or not frame.valid:
            continue

        # collect the window
        reported = {}
        for other, (line, other_stream, other_frame) in enumerate(events):
            if other in used or line < opening:
                continue
            gap = line - opening
            if SAFE_LINES <= gap < UNSAFE_LINES:
                raise ValueError("signaling pulse %d lines after the window opened" % gap)
            if gap < SAFE_LINES and other_stream not in reported:
                reported[other_stream] = (other, other_frame)
        for other, _ in reported.values():
            used.add(other)

        words = {s: f.word for s, (_, f) in reported.items() if f.valid}
        if len(words) != count or len(set(words.values())) != 1:
            outcome.dropped.append((opening, "streams %s reported valid words %s" % (
                sorted(words), sorted("%08x" % w for w in set(words.values())))))
            continue

        # merge words round robin
        length = frame.length
        total = phy.word_count(length)
        data = []
        failed = False
        for w in range(total):
            source = reported[streams[w % count]][1]
            data.append(source.words[w // count])
            failed |= source.word_fail[w // count]
        payload = b"".join(value.to_bytes(8, "little") for value in data)[:length]
        crc_error = phy.crc32(payload[:length - 4]) != int.from_bytes(payload[length - 4:], "little")
        user = int(crc_error) | (int(failed) << 1)

        outcome.frame_starts.append(len(outcome.transfers))
        for w, value in enumerate(data):
            if w < total - 1:
                outcome.transfers.append(Transfer(value, 0xFF, 0, 0))
            else:
                tail = length - 8 * (total - 1)
                outcome.transfers.append(Transfer(value, (1 << tail) - 1, 1, user))
        outcome.delivered.append((length, user, payload))
    return outcome
