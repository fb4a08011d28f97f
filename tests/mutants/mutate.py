#!/usr/bin/env python3
# Mutant sources for the proofs

import argparse
import collections
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

# Count function with one product term of one merge forced
# Mutant 94 is the term left_full[2] & right_full[1] of the width-2 merge of node 0 (bits 0 to 7 against bits 8 to
# 15) stuck at 1, so that total[3] of that merge is always set. The bad variant holds the term left_full[4] &
# right_full[0] of the root merge at 0, so that four later entries no longer fill the look-ahead.
COUNT_MUTANT = """
  function automatic logic [COUNT_LIMIT-1:0] count_merge_forced(
    input logic [COUNT_LIMIT-1:0] left,
    input logic [COUNT_LIMIT-1:0] right
  );
    logic [COUNT_LIMIT:0] left_full;
    logic [COUNT_LIMIT:0] right_full;
    logic [COUNT_LIMIT:0] total;
    left_full = {left, 1'b1};
    right_full = {right, 1'b1};
    total = '0;
    for (int sum = 1; sum <= COUNT_LIMIT; sum++) begin
      for (int part = 0; part <= sum; part++) begin
        if (sum == SUM && part == PART) begin
          total[sum] = total[sum] | VALUE;
        end else begin
          total[sum] = total[sum] | (left_full[part] & right_full[sum - part]);
        end
      end
    end
    return total[COUNT_LIMIT:1];
  endfunction

  function automatic logic [COUNT_LIMIT-1:0] count_bits_mutant(input logic [ENTRIES-1:0] bits);
    logic [31:0][COUNT_LIMIT-1:0] level;
    level = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      level[i] = {{(COUNT_LIMIT - 1){1'b0}}, bits[i]};
    end
    for (int width = 16; width > 0; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        if (width == WIDTH && i == 0) begin
          level[i] = count_merge_forced(level[2 * i], level[2 * i + 1]);
        end else begin
          level[i] = count_merge(level[2 * i], level[2 * i + 1]);
        end
      end
    end
    return level[0];
  endfunction
"""



def forced_count(width, total_index, part, value):
    text = COUNT_MUTANT.replace("WIDTH", str(width)).replace("SUM", str(total_index)).replace("PART", str(part))
    return text.replace("VALUE", value)


COUNT_ANCHOR = "  // Time of a hit against the seed\n"
COUNT_CALL = "    assign later_count = count_bits(later_bits);\n"

# Copy of a function, placed after the original, with the suffix _mutant, edits of its own and text that must not
# be left in it
Copy = collections.namedtuple("Copy", "name edits absent")

# Later flag of one window entry with after_seed forced
# Mutant 25 holds '(|high[6:0]) | low_after' at 0 in entry 15 of window 1 (station 3), and mutant 29 holds '~high[7]' at
# 0 in entry 10 of window 0 (station 1). Their bad variants hold the same term at 1. The sign-off netlist has one
# instance of high_flags for each call, and the mutant sits in one of them. The copies force after_seed in both calls
# of the entry, so the later flag is low whenever the mutant in either call would lower it.
AFTER_SEED = "    after_seed = ~high[7] & ((|high[6:0]) | low_after);\n"
FLAGS_CALL = ("      assign flags = next_time_flags(data_bits[i][31:16], seed_head_data[31:16], time_half,"
              " before_limit);\n")


def forced_flags(window, entry, after_seed):
    call = ("      assign flags = (station == %d && i == %d)\n"
            "                     ? next_time_flags_mutant(data_bits[i][31:16], seed_head_data[31:16], time_half,"
            " before_limit)\n"
            "                     : next_time_flags(data_bits[i][31:16], seed_head_data[31:16], time_half,"
            " before_limit);\n") % (window, entry)
    return [Copy("high_flags", [(AFTER_SEED, "    after_seed = %s;\n" % after_seed)], []),
            Copy("next_time_flags", [("    flags_same = high_flags(", "    flags_same = high_flags_mutant("),
                                     ("    flags_less = high_flags(", "    flags_less = high_flags_mutant(")],
                 [" high_flags("]),
            (FLAGS_CALL, call)]


MUTANTS = {
    "5": dict(
        source="rtl/btt_match.sv",
        module="btt_match",
        survivor=[("assign output_load = (~match_valid | match_ready) & (skid_valid | push);",
                   "assign output_load = (~match_valid | match_ready) & (skid_valid | 1'b1);")],
        bad=[("assign output_load = (~match_valid | match_ready) & (skid_valid | push);",
              "assign output_load = (~match_valid | ~match_ready) & (skid_valid | push);")],
    ),
    "14": dict(
        source="rtl/btt_stall_copy.sv",
        module="btt_stall_copy",
        survivor=[("  always_ff @(posedge clk or negedge rst_n) begin\n"
                   "    if (!rst_n) begin\n"
                   "      hold <= '0;\n"
                   "    end else begin\n"
                   "      hold <= hold_next;\n"
                   "    end\n"
                   "  end\n",
                   "  always_ff @(posedge clk) begin\n"
                   "    hold <= hold_next;\n"
                   "  end\n")],
        bad=[("      hold <= hold_next;\n", "      hold <= '0;\n")],
    ),
    "94": dict(
        source="rtl/btt_window.sv",
        module="btt_window",
        survivor=[(COUNT_ANCHOR, forced_count(2, 3, 2, "1'b1") + "\n" + COUNT_ANCHOR),
                  (COUNT_CALL, "    assign later_count = (station == 1) ? count_bits_mutant(later_bits)"
                               " : count_bits(later_bits);\n")],
        bad=[(COUNT_ANCHOR, forced_count(1, 4, 4, "1'b0") + "\n" + COUNT_ANCHOR),
             (COUNT_CALL, "    assign later_count = (station == 1) ? count_bits_mutant(later_bits)"
                          " : count_bits(later_bits);\n")],
    ),
    "25": dict(
        source="rtl/btt_window.sv",
        module="btt_window",
        survivor=forced_flags(1, 15, "~high[7] & 1'b0"),
        bad=forced_flags(1, 15, "~high[7] & 1'b1"),
    ),
    "29": dict(
        source="rtl/btt_window.sv",
        module="btt_window",
        survivor=forced_flags(0, 10, "1'b0 & ((|high[6:0]) | low_after)"),
        bad=forced_flags(0, 10, "1'b1 & ((|high[6:0]) | low_after)"),
    ),
}


def replace_once(text, old, new, where):
    found = text.count(old)
    if found != 1:
        sys.exit("mutate: %s: expected one match of %r, found %d" % (where, old.strip(), found))
    return text.replace(old, new)


def copy_function(text, copy, where):
    pattern = re.compile(r"^  function automatic [^\n]*\b%s\(\n.*?^  endfunction\n" % copy.name, re.M | re.S)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit("mutate: %s: expected one function %s, found %d" % (where, copy.name, len(found)))
    original = found[0]
    duplicate = replace_once(original, " %s(\n" % copy.name, " %s_mutant(\n" % copy.name, where)
    for old, new in copy.edits:
        duplicate = replace_once(duplicate, old, new, "%s, function %s" % (where, copy.name))
    for text_left in copy.absent:
        if text_left in duplicate:
            sys.exit("mutate: %s, function %s: %r left in the copy" % (where, copy.name, text_left.strip()))
    return text.replace(original, original + "\n" + duplicate)


def mutate(number, variant, out_dir):
    spec = MUTANTS[number]
    with open(os.path.join(ROOT, spec["source"])) as handle:
        text = handle.read()

    # Apply each edit exactly once, so that a moved or changed line stops the run
    for edit in spec[variant]:
        if isinstance(edit, Copy):
            text = copy_function(text, edit, spec["source"])
        else:
            text = replace_once(text, edit[0], edit[1], spec["source"])

    # Rename the module so that it sits beside the original
    header = "module %s " % spec["module"]
    if text.count(header) != 1:
        sys.exit("mutate: %s: module header not found" % spec["source"])
    text = text.replace(header, "module %s_mutant " % spec["module"])

    path = os.path.join(out_dir, "%s_mutant%s.sv" % (spec["module"], number))
    with open(path, "w") as handle:
        handle.write(text)
    print("mutate: mutant %s (%s) from %s written to %s" % (number, variant, spec["source"], path))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("number", choices=sorted(MUTANTS))
    parser.add_argument("variant", choices=("survivor", "bad"))
    parser.add_argument("out_dir")
    args = parser.parse_args()
    mutate(args.number, args.variant, args.out_dir)


if __name__ == "__main__":
    main()
