#!/usr/bin/env python3
import argparse
import sys

REPLY = """  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      reply_rdata <= '0;
      reply_error <= 1'b0;
    end else if ((state == WAIT) && core_ready && acknowledge) begin
      reply_rdata <= response_rdata;
      reply_error <= response_error;
    end
  end
"""

# the read data register loads in every cycle but that of the acknowledge, the error flag as before
INVERTED = """  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      reply_rdata <= '0;
    end else if (!((state == WAIT) && core_ready && acknowledge)) begin
      reply_rdata <= response_rdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      reply_error <= 1'b0;
    end else if ((state == WAIT) && core_ready && acknowledge) begin
      reply_error <= response_error;
    end
  end
"""

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
args = parser.parse_args()

text = open(args.source).read()
if text.count(REPLY) != 1:
    sys.exit(f"invert_reply: the reply register of {args.source} is not as expected")
open(args.output, "w").write(text.replace(REPLY, INVERTED))
