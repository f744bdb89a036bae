// Assertion and assumption cells of the equivalence proofs.

// The RTL is read without its own checks, which the bench runs, so the proofs keep theirs in these
// cells. The first read takes them as empty boxes and a second read with FORMAL_CHECKS fills them.
module formal_assert (
  input logic ok
);
`ifdef FORMAL_CHECKS
  always_comb assert (ok);
`endif
endmodule

module formal_assume (
  input logic ok
);
`ifdef FORMAL_CHECKS
  always_comb assume (ok);
`endif
endmodule
