"""Spoiled copies of hand-off views, on which each view check must fail once."""
import re
import sys


def spoil_def(text):
    # one logic cell moved a site to the east
    match = re.search(r"^    - (\S+) (?!FILLER|TAPCELL)\S+ .*?PLACED \( (\d+) ", text, re.M)
    start, end = match.span(2)
    return text[:start] + str(int(match.group(2)) + 54) + text[end:], f"{match.group(1)} moved 54 nm east"


def spoil_lef(text):
    # a west pin and an east pin swap their shapes
    shapes = {}
    for pin in ("fwd_clk0", "out0_data[0]"):
        match = re.search(r"^  PIN " + re.escape(pin) + r"\n.*?^( +RECT .*?)\n", text, re.M | re.S)
        shapes[pin] = (match.span(1), match.group(1))
    (first, first_rect), (second, second_rect) = shapes.values()
    if first[0] > second[0]:
        (first, first_rect), (second, second_rect) = (second, second_rect), (first, first_rect)
    text = text[:second[0]] + first_rect + text[second[1]:]
    text = text[:first[0]] + second_rect + text[first[1]:]
    return text, "fwd_clk0 and out0_data[0] swapped"


def spoil_sdc(text):
    # a reference pin named by its module path, as in a hierarchical netlist
    match = re.search(r"-reference_pin \[get_pins \{(\w+)\.", text)
    start, end = match.span(1)
    return text[:end] + "/" + text[end + 1:], f"{match.group(1)}. written as {match.group(1)}/"


def spoil_lane_spread(text):
    # one lane over its limit
    match = re.search(r"^Corner SS,.*?^(\d+ +\d+ +\S+ +\S+ +)(\S+)", text, re.M | re.S)
    start, end = match.span(2)
    return text[:start] + "50.1" + text[end:], f"lane {match.group(1).split()[0]} at SS given 50.1 ps"


def spoil_latency(text):
    # a latency one cycle over the limit
    match = re.search(r"^(?:largest latency +|From the lane pins: +largest )(\d+)", text, re.M)
    start, end = match.span(1)
    return text[:start] + "289" + text[end:], "largest latency given 289 cycles"


SPOILS = {"def": spoil_def, "lef": spoil_lef, "sdc": spoil_sdc, "lane_spread": spoil_lane_spread,
          "latency": spoil_latency}

if __name__ == "__main__":
    kind, source, target = sys.argv[1:4]
    with open(source) as handle:
        spoiled, change = SPOILS[kind](handle.read())
    with open(target, "w") as handle:
        handle.write(spoiled)
    print(f"spoiled {kind}: {change}")
