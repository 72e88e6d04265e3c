#!/usr/bin/env python3
import argparse
import json
import os
import sys

SEQ = "rtl/ete_solver_seq.sv"
SELECT = "rtl/ete_select.sv"
PASS = "rtl/ete_pass_ctrl.sv"
CSR = "rtl/ete_csr.sv"

INFO_BLOCK = "  always_ff @(posedge clk) begin\n    if (rst) begin\n      info_valid_q <= 1'b0;"


# Sign-off's mutant puts the register in a block of its own, loaded while frame_info_valid is low.
def info_inverted(field, source):
    moved = (f"  always_ff @(posedge clk) begin\n    if (~frame_info_valid) begin\n      {field} <= {source};\n"
             f"    end\n  end\n\n{INFO_BLOCK}")
    return SELECT, [(f"      {field} <= {source};\n", ""), (INFO_BLOCK, moved)]


MUTANTS = {
    "default_19": (SEQ, [("if (op_q.valid & (state_q == ENGINE_RUN)) begin", "if (op_q.valid & 1'b1) begin")]),
    "default_93": (SEQ, [("    if (check_step_q == 3'd2) begin\n      mantissa_q[5:3]",
                          "    if (1'b1) begin\n      mantissa_q[5:3]")]),
    "default_99": info_inverted("info_lo_b_q", "frame_lo_b"),
    "default_101": (SELECT, [("        result_found_q <= found;\n", ""),
                             ("      result_event_q <= load;\n",
                              "      result_event_q <= load;\n      if (~load) begin\n        result_found_q <= found;\n      end\n")]),
    "seed2_26": (SEQ, [("assign divide_operand = pending_q ? pending_value_q : best_q;",
                        "assign divide_operand = 1'b0 ? pending_value_q : best_q;")]),
    "seed2_92": (SEQ, [("    if (check_step_q == 3'd0) begin\n      exponent_q",
                        "    if (1'b1) begin\n      exponent_q")]),
    "seed2_99": info_inverted("info_cx_q", "frame_cx"),
    "seed2_101": info_inverted("info_up_c_q", "frame_up_c"),
    "seed3_19": (SEQ, [("    end else if (start_lid | start_hyp) begin\n      op_q.valid <= 1'b0;",
                        "    end else if (start_lid | start_hyp) begin\n      if (abort_now) begin\n        op_q <= '0;\n"
                        "        op_q.kind <= OP_END;\n      end else if (load_op) begin\n        op_q <= gen_op;\n"
                        "      end\n      op_q.valid <= 1'b0;")]),
    "seed3_29": (PASS, [("      broadcast_u = 11'd0;\n      broadcast_v = 11'd0;",
                         "      broadcast_u = 11'd0;\n      broadcast_v = 11'd4;")]),
    "caught_default_9": (CSR, [("s_axil_awready <= ~aw_held_next & ~bvalid_next",
                                "s_axil_awready <= ~1'b0 & ~bvalid_next")]),
}


def write_copy(root, files, folder, target=None, edits=()):
    listed = []
    for path in files:
        with open(os.path.join(root, path)) as text:
            source = text.read()
        if path == target:
            for old, new in edits:
                if source.count(old) != 1:
                    sys.exit(f"survivor_mutants: {folder}: the text to change is found {source.count(old)} times in {path}")
                source = source.replace(old, new)
        copy = os.path.join(folder, path)
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        with open(copy, "w") as text:
            text.write(source)
        listed.append(copy)
    with open(folder + ".f", "w") as text:
        text.write("\n".join(listed) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--root", default=".")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    out = os.path.abspath(args.out)
    with open(os.path.join(root, "design.json")) as text:
        files = [path for path in json.load(text)["files"] if path.startswith("rtl/")]

    write_copy(root, files, os.path.join(out, "original"))
    for name in args.names or sorted(MUTANTS):
        if name not in MUTANTS:
            sys.exit(f"survivor_mutants: no mutant {name}")
        target, edits = MUTANTS[name]
        write_copy(root, files, os.path.join(out, name), target, edits)
        print(f"survivor_mutants: {name}: {target} changed")


if __name__ == "__main__":
    main()
