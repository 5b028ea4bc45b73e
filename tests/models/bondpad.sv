// bond pad cell of the layout's netlist, a bare metal pad with no function
module bondpad_70x70 (
  input pad
);
endmodule
