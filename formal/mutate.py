#!/usr/bin/env python3
# ============================================================================
# mutate.py : mutated copy of one RTL module for a miter
# ============================================================================

import argparse
import pathlib
import re
import sys

# Each edit reproduces, in the source, the change that the mutant draw made
# in the flattened netlist of the module (numbers of the draw's mutants.csv).
MUTANTS = {
    1: {
        "file": "rtl/gate_scheduler.sv",
        "old": "eligible[c] = c < NUM_CLASSES && link_up && job_ready && !class_blocked[c]\n",
        "new": "eligible[c] = 1'b1\n",
    },
    26: {
        "file": "rtl/queue_manager.sv",
        "old": "next_pointer[i] <= '0;",
        "new": "next_pointer[i] <= (i == 48) ? 6'd1 : 6'd0;",
    },
    # The draw inverted bit 0 of the constant after it had been cut to one
    # signed bit, so the 0 became -1.
    33: {
        "file": "rtl/gate_scheduler.sv",
        "old": "if (flush || backlog < 0) begin",
        "new": "if (flush || backlog < -1) begin",
    },
    # The reset no longer holds off the write of queue_head[2] that takes
    # release_next when a release leaves class 2 non-empty. It follows the
    # reset values, so it wins over them.
    107: {
        "file": "rtl/queue_manager.sv",
        "old": "                cand_entry[c][1] <= '0;\n            end\n",
        "new": "                cand_entry[c][1] <= '0;\n            end\n"
               "            if (!(enqueue_pop && head_class == 3'd2) && release_fire && release_choice == 3'd2\n"
               "                && queue_head[2] != queue_tail[2]) begin\n"
               "                queue_head[2] <= release_next;\n"
               "            end\n",
    },
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("number", type=int)
    parser.add_argument("output")
    args = parser.parse_args()

    if args.number not in MUTANTS:
        sys.exit(f"mutate: no mutant {args.number}")
    mutant = MUTANTS[args.number]
    text = pathlib.Path(mutant["file"]).read_text()

    if text.count(mutant["old"]) != 1:
        sys.exit(f"mutate: the text of mutant {args.number} is not found once in {mutant['file']}")
    text = text.replace(mutant["old"], mutant["new"])

    module = re.search(r"^module (\w+)", text, re.MULTILINE).group(1)
    text = re.sub(rf"^module {module}\b", f"module {module}_mutant", text, flags=re.MULTILINE)

    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)


if __name__ == "__main__":
    main()
