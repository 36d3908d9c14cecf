#!/usr/bin/env python3
"""Write a mutated copy of the RTL modules that one mutant touches.

Usage: make_mutant.py NAME OUTPUT

Every edited module is renamed with the suffix _mutant, and so is every
instance of it inside the copies, so the copy and the original can be read
into one design. Each edit must match its file exactly once.
"""

import re
import sys
from pathlib import Path

# last_accumulate without its reset
LAST_ACCUMULATE_EDITS = [
    ("            last_accumulate <= 1'b0;\n", ""),
    ("            last_accumulate <= last_product;\n", ""),
    ("    // Operand registers\n",
     "    always @(posedge clk)\n        last_accumulate <= last_product;\n\n    // Operand registers\n"),
]

# tap without its reset, as a plain flop on the same next value
def tap_edits(clear):
    return [
        ("            running         <= 1'b0;\n            tap             <= 6'd0;\n",
         "            running         <= 1'b0;\n"),
        ("            tap             <= 6'd0;\n            base_channel    <= 4'd0;\n            sample_index    <= frame_n;\n",
         "            base_channel    <= 4'd0;\n            sample_index    <= frame_n;\n"),
        ("            tap             <= 6'd0;\n            base_channel    <= 4'd0;\n            sample_index    <= pending_n;\n",
         "            base_channel    <= 4'd0;\n            sample_index    <= pending_n;\n"),
        ("                tap          <= 6'd0;\n", ""),
        ("                tap          <= tap + 6'd1;\n", ""),
        ("    // Pending frame\n",
         "    always @(posedge core_clk)\n"
         f"        if ({clear})\n"
         "            tap <= 6'd0;\n"
         "        else if (issue & ~frame_done)\n"
         "            tap <= last_tap ? 6'd0 : tap + 6'd1;\n\n"
         "    // Pending frame\n"),
    ]


MUTANTS = {
    # Survivors of the sign-off draw
    "m4": {
        "rtl/avts_resampler.v": tap_edits("start_now | load_pending"),
    },
    "m13": {
        "rtl/avts_mac_lane.v": LAST_ACCUMULATE_EDITS,
    },
    "m106": {
        "rtl/avts_out_fifo.v": [
            ("            if (core_clear)\n                write_gray <= 9'd0;",
             "            if (!core_clear)\n                write_gray <= 9'd0;"),
        ],
    },
    # Mutants that change the ports, for the fault runs
    "bad13": {
        "rtl/avts_mac_lane.v": [
            ("        if (last_accumulate)\n            rounded <=",
             "        if (last_product)\n            rounded <="),
        ],
    },
    "bad4": {
        "rtl/avts_resampler.v": tap_edits("(start_now | load_pending) & last_tap"),
    },
    "bad106": {
        "rtl/avts_out_fifo.v": [
            ("            if (core_clear)\n                write_gray <= 9'd0;",
             "            if (1'b0)\n                write_gray <= 9'd0;"),
        ],
    },
}


def module_names(text):
    return re.findall(r"^module\s+(\w+)", text, flags=re.MULTILINE)


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in MUTANTS:
        sys.exit(f"usage: make_mutant.py {{{','.join(MUTANTS)}}} OUTPUT")
    name, output = sys.argv[1], Path(sys.argv[2])
    edits = MUTANTS[name]

    # Apply the edits
    copies = {}
    for path, changes in edits.items():
        text = Path(path).read_text()
        for old, new in changes:
            count = text.count(old)
            if count != 1:
                sys.exit(f"{name}: {path}: edit matches {count} times: {old.strip()[:60]!r}")
            text = text.replace(old, new)
        copies[path] = text

    # Rename the edited modules and their instances
    renamed = [module for text in copies.values() for module in module_names(text)]
    pattern = re.compile(r"\b(" + "|".join(renamed) + r")\b")
    body = "".join(pattern.sub(r"\1_mutant", text) for text in copies.values())

    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(f"// Mutant {name}, written from the RTL by make_mutant.py\n" + body)


if __name__ == "__main__":
    main()
