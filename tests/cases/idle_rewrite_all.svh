// Failing case of the mutant 13 premise: the heap macros rewrite every word at every idle edge
`define IDLE_REWRITE_ALL
