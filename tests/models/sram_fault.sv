// the macro that the bench names, and the cell it reads as a constant
package sram_fault;
  string target = "";
  int bit_index = 0;
  logic value = 1'b0;
  int serial = 0;
  int models = 0;

  function automatic void place(string path, int data_bit, logic stuck_value);
    target = path;
    bit_index = data_bit;
    value = stuck_value;
    serial++;
  endfunction

  function automatic void remove();
    target = "";
    serial++;
  endfunction

  // the path ends in the target, whatever the bench's own prefix
  function automatic logic holds(string path);
    if (target.len() == 0 || path.len() < target.len())
      return 1'b0;
    return path.substr(path.len() - target.len(), path.len() - 1) == target;
  endfunction
endpackage
