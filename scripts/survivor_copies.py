#!/usr/bin/env python3
"""Copies of rtl/ with one mutant survivor each, for the lockstep check.

The survivors are those of the sign-off command's three mutant draws on release 1.3 (its default
and --seed 2 and 3), each written here as the source change that the draw's report describes. A change that
the report places in one instance of a module (u_bank1, u_adder.u_lane5) is made in a renamed
copy of the module that only that instance uses, so the other instances keep the unchanged RTL.

    survivor_copies.py --out DIR    writes DIR/NAME/rtl/ and DIR/NAME/files.f for each survivor
    survivor_copies.py --list       prints the names, one a line

The script stops with an error when a text that it is to change is not found exactly once, so a
change of the RTL cannot silently leave a copy unmutated.
"""
import argparse
import os
import shutil
import sys

# name: (draws, description, file, old, new, instance) where instance, if given, is
# (parent file, "module instance (" as written there, renamed module)
SURVIVORS = {
    "d1_6": ("default 6",
             "u_bank1.busy: 'chip_enable[0] || chip_enable[1] || chip_enable[2]' stuck at 1",
             "psb_bank.sv",
             "assign busy = chip_enable[0] || chip_enable[1] || chip_enable[2] || chip_enable[3];",
             "assign busy = 1'b1 || chip_enable[3];",
             ("psb.sv", "psb_bank u_bank1 (", "psb_bank_u_bank1")),
    "s3_9": ("seed 3 9",
             "u_bank1.busy: 'chip_enable[0]' stuck at 1",
             "psb_bank.sv",
             "assign busy = chip_enable[0] || chip_enable[1] || chip_enable[2] || chip_enable[3];",
             "assign busy = 1'b1 || chip_enable[1] || chip_enable[2] || chip_enable[3];",
             ("psb.sv", "psb_bank u_bank1 (", "psb_bank_u_bank1")),
    "d1_10": ("default 10",
              "u_ctrl.active: u_ob.busy inverted",
              "psb.sv", "ctrl_busy || ob_busy ||", "ctrl_busy || !ob_busy ||", None),
    "d1_13": ("default 13, seed 2 90",
              "u_adder.busy: 'a1_valid || a2_valid' inverted",
              "psb_adder.sv", "assign busy = a1_valid || a2_valid || a3_valid;",
              "assign busy = !(a1_valid || a2_valid) || a3_valid;", None),
    "d1_19": ("default 19",
              "u_ctrl.row_write: clearing_next[6] stuck at 1",
              "psb_ctrl.sv", "                 | clearing_next;",
              "                 | {clearing_next[7], 1'b1, clearing_next[5:0]};", None),
    "d1_109": ("default 109",
               "u_ctrl.drain_count: bit 3 of 'drain_count[slot] - 4'd1' stuck at 0",
               "psb_ctrl.sv", "drain_count[slot] <= drain_count[slot] - 4'd1;",
               "drain_count[slot] <= (drain_count[slot] - 4'd1) & 4'b0111;", None),
    "s2_7": ("seed 2 7",
             "u_adder.u_lane5.b_infinite: b[21] stuck at 0 in 'b[22:0] == 23'd0'",
             "psb_fp32_add.sv",
             "assign b_infinite = b_exponent_full && (b[22:0] == 23'd0);",
             "assign b_infinite = b_exponent_full && ({b[22], 1'b0, b[20:0]} == 23'd0);",
             ("psb_adder.sv", "psb_fp32_add u_lane5 (", "psb_fp32_add_u_lane5")),
    "s2_91": ("seed 2 91",
              "u_ctrl.active: u_adder.busy stuck at 0",
              "psb.sv", "ob_busy || adder_busy ||", "ob_busy || 1'b0 ||", None),
    "s2_92": ("seed 2 92",
              "u_ctrl.active: 'bank_busy != 2'b00' stuck at 0",
              "psb.sv", "|| (bank_busy != 2'b00) ||", "|| 1'b0 ||", None),
    "s2_104": ("seed 2 104",
               "u_adder.a3_valid: reset value inverted",
               "psb_adder.sv", "      a3_valid <= 1'b0;", "      a3_valid <= 1'b1;", None),
    "s3_11": ("seed 3 11",
              "u_adder.busy: a2_valid inverted",
              "psb_adder.sv", "assign busy = a1_valid || a2_valid || a3_valid;",
              "assign busy = a1_valid || !a2_valid || a3_valid;", None),
    "s3_104": ("seed 3 104",
               "u_ctrl.first_pass: record_add[2] stuck at 1",
               "psb_ctrl.sv", "assign first_pass = record_add[2] ||", "assign first_pass = 1'b1 ||", None),
}


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        sys.exit(f"survivor_copies: {old!r} found {count} times in {where}, expected once")
    return text.replace(old, new)


def make_copy(out, name, rtl, file_list):
    draws, _, file, old, new, instance = SURVIVORS[name]
    copy = os.path.join(out, name)
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(rtl, os.path.join(copy, "rtl"))
    sources = [line.strip() for line in open(file_list) if line.strip()]
    path = os.path.join(copy, "rtl", file)
    text = replace_once(open(path).read(), old, new, file)
    if instance:
        parent, written, module = instance
        original = os.path.splitext(file)[0]
        text = replace_once(text, f"module {original} (", f"module {module} (", file)
        renamed = os.path.join(copy, "rtl", module + ".sv")
        open(renamed, "w").write(text)
        parent_path = os.path.join(copy, "rtl", parent)
        parent_text = replace_once(open(parent_path).read(), written,
                                   written.replace(original, module, 1), parent)
        open(parent_path, "w").write(parent_text)
        # the renamed module goes ahead of the file that instantiates it
        index = sources.index("rtl/" + parent)
        sources.insert(index, "rtl/" + module + ".sv")
    else:
        open(path, "w").write(text)
    with open(os.path.join(copy, "files.f"), "w") as f:
        for source in sources:
            f.write(os.path.join(copy, source) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--files", default="rtl/files.f")
    parser.add_argument("--list", action="store_true")
    parser.add_argument("--describe", action="store_true", help="prints name, draws and change, tab-separated")
    args = parser.parse_args()
    if args.list:
        print("\n".join(SURVIVORS))
        return
    if args.describe:
        for name, entry in SURVIVORS.items():
            print(f"{name}\t{entry[0]}\t{entry[1]}")
        return
    if not args.out:
        parser.error("--out, --list or --describe is needed")
    for name in SURVIVORS:
        make_copy(os.path.abspath(args.out), name, args.rtl, args.files)


if __name__ == "__main__":
    main()
