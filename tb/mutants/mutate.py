#!/usr/bin/env python3
"""Write a copy of the RTL with one mutant put in by hand, for the equivalence proofs."""

import argparse
import os
import re
import sys

# Each mutant is a list of edits (file, old text, new text). A lost reset moves the register
# into a block of its own without one, and keeps the logic that loads it.
MUTANTS = {
    "sync_cmd_reset": [
        ("rtl/wfg_sync.sv",
         "      cmd <= CMD_NOP;\n",
         ""),
        ("rtl/wfg_sync.sv",
         "      cmd <= tap[3:0];\n",
         ""),
        ("rtl/wfg_sync.sv",
         "endmodule\n",
         "  always_ff @(posedge clk) begin\n"
         "    cmd <= tap[3:0];\n"
         "  end\n"
         "\n"
         "endmodule\n"),
    ],
    "sync_decoder_reset": [
        ("rtl/wfg_sync.sv",
         "      cmd_valid <= 1'b0;\n"
         "      cmd <= CMD_NOP;\n",
         ""),
        ("rtl/wfg_sync.sv",
         "      cmd_valid <= tap[4];\n"
         "      cmd <= tap[3:0];\n",
         ""),
        ("rtl/wfg_sync.sv",
         "endmodule\n",
         "  always_ff @(posedge clk) begin\n"
         "    cmd_valid <= tap[4];\n"
         "    cmd <= tap[3:0];\n"
         "  end\n"
         "\n"
         "endmodule\n"),
    ],
    "learner_write_pending_reset": [
        ("rtl/wfg_learner.sv",
         "      write_pending <= 1'b0;\n",
         ""),
        ("rtl/wfg_learner.sv",
         "      write_pending <= read_phase & write_phase;\n",
         ""),
        ("rtl/wfg_learner.sv",
         "  assign refdly_bm = '1;\n",
         "  always_ff @(posedge clk) begin\n"
         "    write_pending <= read_phase & write_phase;\n"
         "  end\n"
         "\n"
         "  assign refdly_bm = '1;\n"),
    ],
    "sequencer_want_first_reset": [
        ("rtl/wfg_sequencer.sv",
         "      want_first <= 1'b0;\n"
         "      want_ahead <= 1'b0;\n",
         "      want_ahead <= 1'b0;\n"),
        ("rtl/wfg_sequencer.sv",
         "      want_first <= want_first_next;\n",
         ""),
        ("rtl/wfg_sequencer.sv",
         "  wfg_table_port u_code_port (\n",
         "  always_ff @(posedge clk) begin\n"
         "    want_first <= want_first_next;\n"
         "  end\n"
         "\n"
         "  wfg_table_port u_code_port (\n"),
    ],
    "learner_negated_error_load": [
        ("rtl/wfg_learner.sv",
         "      error_re_negated <= '0;\n",
         ""),
        ("rtl/wfg_learner.sv",
         "      error_re_negated <= 17'(held_i) - 17'(reference_i);\n",
         ""),
        ("rtl/wfg_learner.sv",
         "  // G_re += d_re r_re,",
         "  always_ff @(posedge mac_clk or negedge rst_n) begin\n"
         "    if (!rst_n) begin\n"
         "      error_re_negated <= '0;\n"
         "    end else if (!pair_ready) begin\n"
         "      error_re_negated <= 17'(held_i) - 17'(reference_i);\n"
         "    end\n"
         "  end\n"
         "\n"
         "  // G_re += d_re r_re,"),
    ],
    "learner_held_q6_hold": [
        ("rtl/wfg_learner.sv",
         "      held_q <= loop_q;\n"
         "    end\n",
         "      held_q <= loop_q;\n"
         "    end else begin\n"
         "      held_q[6] <= 1'b0;\n"
         "    end\n"),
    ],
    "mbist_address_idle": [
        ("rtl/wfg_mbist.sv",
         "        operation_element <= element;\n"
         "      end\n",
         "        operation_element <= element;\n"
         "      end else begin\n"
         "        bist_address[0] <= 1'b1;\n"
         "      end\n"),
    ],
    "learner_element_load": [
        ("rtl/wfg_learner.sv",
         "      lu_element <= ln_element;\n",
         ""),
        ("rtl/wfg_learner.sv",
         "    held_watch <= write_held",
         "    lu_element <= ln_element;\n"
         "    held_watch <= write_held"),
    ],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("files", nargs="+", help="RTL files, copied in this order")
    parser.add_argument("--out", required=True, help="folder of the copy")
    parser.add_argument("--suffix", default="", help="appended to the name of each changed module")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    texts = {}
    for path in arguments.files:
        with open(path) as handle:
            texts[path] = handle.read()
    for path, old, new in MUTANTS[arguments.mutant]:
        if path not in texts:
            print("%s: %s is not among the files" % (arguments.mutant, path), file=sys.stderr)
            return 1
        if texts[path].count(old) != 1:
            print("%s: the text to change is not found once in %s" % (arguments.mutant, path), file=sys.stderr)
            return 1
        texts[path] = texts[path].replace(old, new)

    # A suffix lets the mutant stand beside the original in one design.
    if arguments.suffix:
        for path in {edit[0] for edit in MUTANTS[arguments.mutant]}:
            texts[path] = re.sub(r"^module (\w+)", r"module \1" + arguments.suffix, texts[path], count=1, flags=re.M)
    for path, text in texts.items():
        with open(os.path.join(arguments.out, os.path.basename(path)), "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
