# Units of pnt by instance name, shared by the power report and the register load count

import re

# Every instance must match exactly one rule. The last group holds the cells that the layout flow
# added itself, which belong to no RTL module.
RULES = [
    ("lanes", r"g_lane\[\d+\]\."),
    ("aligner", r"u_align\."),
    ("correlators", r"g_xcorr\[\d+\]\."),
    ("CORDIC", r"u_cordic\."),
    ("smoother", r"u_smoother\."),
    ("block buffers", r"g_buffer\[\d+\]\."),
    ("rotators", r"g_rotator\[\d+\]\."),
    ("output", r"u_output\."),
    ("registers", r"u_regs\."),
    ("reset", r"u_reset\."),
    ("top level", r"_\d+_$"),
    ("clock tree", r"(clkbuf_\S+|clock_(root|hub|branch_\w+|sram\d+)|fwd_clk\d_(pin|delay)\d+|fwd_clk\d_words_(north|south))$"),
    ("port buffers", r"(input|output|scan_en_port)\d+$"),
    ("repair cells", r"(rebuffer|load_slew|split|wire|max_length|max_cap|remap)\d+$"),
    ("hold buffers", r"hold\d+$"),
    ("spare cells", r"spare_\d+_(\d+|tie)$"),
    ("ECO cells", r"eco_(cell|isolation|gate_buffer)_\d+$"),
    ("taps", r"(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_\S+$"),
    ("fill", r"FILLER_\S+$"),
]
UNITS = [name for name, _ in RULES]
COMPILED = [(name, re.compile(pattern)) for name, pattern in RULES]


def unit_of(instance):
    """The one unit whose rule matches the instance name, or an error."""
    found = [name for name, pattern in COMPILED if pattern.match(instance)]
    if len(found) != 1:
        raise ValueError(f"instance {instance} matches {len(found)} unit rules {found}")
    return found[0]


# A register bank is one RTL variable, or one element of an unpacked array, such as
# g_lane[0].u_lane.storage[3]. Its flops are named after it with the bit and the register kind.
FLOP = re.compile(r"^(?P<bank>.+?)(\[(?P<bit>\d+)\])?\$_(?P<kind>[A-Z0-9_]+)_$")


def bank_of(instance):
    """(bank, bit) of a flop name, bit None for a one-bit variable, or None for another name."""
    match = FLOP.match(instance)
    if not match:
        return None
    bit = match.group("bit")
    return match.group("bank"), (int(bit) if bit is not None else None)
