import argparse
import re
import sys

# A bank whose responses leave three cycles late, so that an acquire taken at
# once is answered in cycle 8
EARLY_RESPONSE = """  // RESPONSE DELAY
  logic                  early_valid;
  lock_rsp_t             early_rsp;
  logic [EID_W-1:0]      early_owner;
  logic [2:0]            delay_valid;
  lock_rsp_t [2:0]       delay_rsp;
  logic [2:0][EID_W-1:0] delay_owner;

"""

LATE_RESPONSE = """
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[1:0], early_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_rsp <= {delay_rsp[1:0], early_rsp};
    delay_owner <= {delay_owner[1:0], early_owner};
  end

  assign rsp_valid = delay_valid[2];
  assign rsp = delay_rsp[2];
  assign rsp_owner = delay_owner[2];

endmodule
"""


def late_response(text):
    head, section = split_once(text, "  // RESPONSE\n")
    body, _ = split_once(section, "endmodule")
    for name, early in (("rsp_valid", "early_valid"), ("rsp_owner", "early_owner"), ("rsp", "early_rsp")):
        body, count = re.subn(r"\b" + name + r"\b", early, body)
        if count == 0:
            sys.exit(f"make_assert_bad: no {name} in the response section")
    return head + EARLY_RESPONSE + "  // RESPONSE\n" + body.rstrip() + "\n" + LATE_RESPONSE


# The staging register skips a cycle before the third target, so the
# sorted array idles while that target waits in the store
def insertion_gap(text):
    old = "&& (stage_stored || ctx_rd_data_valid);"
    new = "&& (stage_stored || ctx_rd_data_valid) && !(stage_valid && stage_next == COUNT_MAX_W'(2));"
    head, tail = split_once(text, old)
    return head + new + tail


def split_once(text, mark):
    if text.count(mark) != 1:
        sys.exit(f"make_assert_bad: {text.count(mark)} places match {mark.strip()!r}, expected exactly 1")
    head, tail = text.split(mark)
    return head, tail


CASES = {
    "acquire": ("lock_bank.sv", late_response),
    "insertion": ("engine.sv", insertion_gap),
}


def main():
    parser = argparse.ArgumentParser(
        description="Copy one RTL file with a change that breaks one of the engine's latency assertions.")
    parser.add_argument("--case", required=True, choices=sorted(CASES), help="latency to break")
    parser.add_argument("--rtl", required=True, help="RTL folder")
    parser.add_argument("--out", required=True, help="folder of the broken copy")
    args = parser.parse_args()

    name, change = CASES[args.case]
    with open(f"{args.rtl}/{name}") as source:
        text = source.read()
    with open(f"{args.out}/{name}", "w") as copy:
        copy.write(change(text))
    print(f"make_assert_bad: {args.case}: wrote {args.out}/{name}")


if __name__ == "__main__":
    main()
