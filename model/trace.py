"""Vote trace per bank"""

PATTERNS = ("b,b", "b,c,b", "b,-,b", "b,c,d,b", "b,b+1 alternating")


def bank_streams(votes, angles):
    """For each bank, {receive cycle: word} of the votes it took."""
    streams = [dict() for _ in range(angles)]
    for entry in votes:
        for k, word in enumerate(entry.words):
            if word is not None:
                streams[k][entry.time] = word
    return streams


def patterns(stream):
    """Patterns of PATTERNS found in one bank's stream, with the cycle each starts at."""
    found = {}
    for t, b in sorted(stream.items()):
        w1 = stream.get(t + 1)
        w2 = stream.get(t + 2)
        w3 = stream.get(t + 3)
        if w1 == b:
            found.setdefault("b,b", t)
        if w1 is not None and w1 != b and w2 == b:
            found.setdefault("b,c,b", t)
        if w1 is None and w2 == b:
            found.setdefault("b,-,b", t)
        if (w1 is not None and w2 is not None and w3 == b
                and len({b, w1, w2}) == 3):
            found.setdefault("b,c,d,b", t)
        if w1 is not None and abs(w1 - b) == 1 and w2 == b and w3 == w1:
            found.setdefault("b,b+1 alternating", t)
    return found


def describe(votes, angles):
    """Text lines listing each bank's stream per centre line, '-' for a pixel without a vote."""
    by_line = {}
    for entry in votes:
        by_line.setdefault(entry.line_number, []).append(entry)
    lines = []
    for number in sorted(by_line):
        lines.append(f"centre line {number}, from pixel {by_line[number][0].x}")
        for k, stream in enumerate(bank_streams(by_line[number], angles)):
            times = sorted(stream)
            if not times:
                lines.append(f"  bank {k}: no votes")
                continue
            cells = [str(stream[t]) if t in stream else "-" for t in range(times[0], times[-1] + 1)]
            lines.append(f"  bank {k}: " + " ".join(cells))
    return lines


if __name__ == "__main__":
    import sys
    from pathlib import Path

    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
    from model.chip import Chip
    from model.stream import decode

    # Print the vote trace of every window of a case file
    path = Path(sys.argv[1])
    angles = int(sys.argv[2]) if len(sys.argv) > 2 else 7
    words = []
    for text in path.read_text().splitlines():
        text = text.split("//")[0].strip()
        if text:
            words.append(int(text, 16))
    corrections = Chip(angles).run(decode(words).packets)
    for number, correction in enumerate(corrections):
        print(f"window {number}: " + " ".join(f"{b:02x}" for b in correction.data))
        for text in describe(correction.window.votes, angles):
            print("  " + text)
