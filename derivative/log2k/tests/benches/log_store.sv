// the log's words as the model holds them, and one stuck cell
package log_store;
  logic [63:0] words [2048];
  int models = 0;
  int stuck_address = -1;
  int stuck_bit = 0;
  logic stuck_value = 1'b0;

  function automatic void place(int address, int data_bit, logic value);
    stuck_address = address;
    stuck_bit = data_bit;
    stuck_value = value;
  endfunction

  function automatic void remove();
    stuck_address = -1;
  endfunction
endpackage
