# Parasitics annotation verdict

# Reads the figures that unannotated_nets in scripts/parasitics.tcl returns,
# MISSING PARTIAL UNREAD NET..., and words their failures for the
# measurement scripts' FAIL lines. Any net with a driver and a load that
# lacks parasitics fails the session, and so does any report line that
# could not be read.

SHOWN_NETS = 5


def parse(words):
    """Return (missing, partial, unread, nets) from the proc's words, or raise ValueError."""
    missing, partial, unread = (int(word) for word in words[:3])
    nets = words[3:]
    if min(missing, partial, unread) < 0 or len(nets) != min(missing + partial, SHOWN_NETS):
        raise ValueError(f"unread parasitics figures: {' '.join(words)}")
    return missing, partial, unread, nets


def problems(figures, report):
    """Return a phrase for each failure of one session's annotation, none when it is whole."""
    missing, partial, unread, nets = figures
    found = []
    count = missing + partial
    if count:
        subject = "1 net with loads has" if count == 1 else f"{count} nets with loads have"
        found.append(f"{subject} no or partial parasitics ({missing} none, {partial} partial), "
                     f"first {', '.join(nets[:3])}; see {report}")
    if unread:
        found.append(f"{unread} lines of the parasitics annotation report could not be read; see {report}")
    return found
