#!/usr/bin/env python3
"""Write the copies of frozen IDFT modules that the mutant proofs compare."""
import pathlib
import sys

ROTATE_PROBES = ("  output logic                    busy\n",
                 "  output logic                    busy,\n"
                 "  output logic [3:0]              probe_frequency,\n"
                 "  output logic [3:0]              probe_exponent\n")
ROTATE_PROBE_ASSIGNS = ("endmodule", "  assign probe_frequency = frequency;\n"
                        "  assign probe_exponent = exponent;\nendmodule")
RUN_LOAD = ("        run <= symbol_end ? 4'd0 : run + 4'd1;\n      end\n",
            "        run <= symbol_end ? 4'd0 : run + 4'd1;\n      end{}\n")
RADIX2_PROBES = ("  output logic                    busy\n",
                 "  output logic                    busy,\n"
                 "  output logic [$clog2(DELAY + 1)-1:0] probe_pending\n")
RADIX2_PROBE_ASSIGN = ("endmodule", "  assign probe_pending = pending;\nendmodule")
PENDING_HOLD = ("      if (!(active && second_half) && pending != '0) begin",
                "      if (1'b1 && pending != '0) begin")
WALK_START = ("      offset <= '0;\n      row <= row_first;\n",
              "      offset <= '0;\n      row <= row_first;\n"
              "      if (advance) begin\n"
              "        walk_address1 <= new_word_address(2'(held) + 2'd1, words_row, word_first, row);\n"
              "      end\n")
WALK_LOAD = "      walk_address1 <= new_word_address(2'(held) + 2'd1, words_row, word_first, row);\n"

# Name, source, edits. Each edit must match exactly once. The survivors and
# the faults give the mutated module the same name, so one miter serves both.
ORIGINALS = [
    ("rot_orig", "idft_rotate", [ROTATE_PROBES, ROTATE_PROBE_ASSIGNS]),
    ("r2_orig", "idft_radix2", [RADIX2_PROBES, RADIX2_PROBE_ASSIGN]),
    ("walker_orig", "comb_walker", []),
]
SURVIVORS = [
    # seed 2, 93: bit 0 of run inverted on its hold path
    ("rot_mut", "idft_rotate", [ROTATE_PROBES, ROTATE_PROBE_ASSIGNS,
                                (RUN_LOAD[0], RUN_LOAD[1].format(" else begin\n        run[0] <= ~run[0];\n      end"))]),
    # seed 2, 94: the count-down of pending no longer waits for the first half
    ("r2_mut", "idft_radix2", [RADIX2_PROBES, RADIX2_PROBE_ASSIGN, PENDING_HOLD]),
    # seed 3, 21: chain element 0 left out of busy
    ("idft_radix5_mut", "idft_radix5", [("    for (int k = 0; k < 5; k++) begin\n      busy = busy",
                                         "    for (int k = 1; k < 5; k++) begin\n      busy = busy")]),
    # seed 3 of release 1.2, 30: walk_address1 also loaded by a step that starts a run
    ("walker_mut", "comb_walker", [WALK_START]),
]
FAULTS = [
    # bit 0 of run inverted at one position of a run only
    ("rot_mut", "idft_rotate", [ROTATE_PROBES, ROTATE_PROBE_ASSIGNS,
                                (RUN_LOAD[0], RUN_LOAD[1].format(
                                    " else if (position == 4'd3) begin\n        run[0] <= ~run[0];\n      end"))]),
    # the survivor's change with pending loaded one step short
    ("r2_mut", "idft_radix2", [RADIX2_PROBES, RADIX2_PROBE_ASSIGN, PENDING_HOLD,
                               ("          pending <= PEND_W'(DELAY);", "          pending <= PEND_W'(DELAY - 1);")]),
    # the output register left out of busy
    ("idft_radix5_mut", "idft_radix5", [("    busy = s1_valid || sending || out_valid;", "    busy = s1_valid || sending;")]),
    # the survivor's change with walk_address1 held in steps that keep a word
    ("walker_mut", "comb_walker", [(WALK_LOAD, "      if (!held) begin\n  " + WALK_LOAD + "      end\n"), WALK_START]),
]

rtl = pathlib.Path(sys.argv[1])
out = pathlib.Path(sys.argv[2])
for folder, copies in (("originals", ORIGINALS), ("survivors", SURVIVORS), ("faults", FAULTS)):
    (out / folder).mkdir(parents=True, exist_ok=True)
    for name, source, edits in copies:
        text = (rtl / f"{source}.sv").read_text()
        edits = [(f"module {source} ", f"module {name} ")] + edits
        for old, new in edits:
            if text.count(old) != 1:
                sys.exit(f"{name}: an edit matches {text.count(old)} times in {source}.sv: {old.strip()}")
            text = text.replace(old, new)
        (out / folder / f"{name}.sv").write_text(text)
