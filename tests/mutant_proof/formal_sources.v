// Formal-only sources that read_slang has no syntax for

// High in the first step of a proof only
module initial_step (
  output first
);
  assign first = $initstate;
endmodule

// One free value that holds for the whole proof
module any_constant (
  output value
);
  assign value = $anyconst;
endmodule
