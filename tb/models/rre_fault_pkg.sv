// Macro fault injection

package rre_fault_pkg;

  // macro kinds for fault_memory
  localparam int FAULT_NONE = -1;
  localparam int FAULT_SRAM_256X128 = 0;
  localparam int FAULT_SRAM_256X64 = 1;
  localparam int FAULT_SRAM_256X32 = 2;
  localparam int FAULT_REGFILE_128X64 = 3;
  localparam int FAULT_EVERY_KIND = 4;

  // A model has no index of its own, so a fault is keyed by macro kind. While
  // fault_memory names a kind, every model of that kind reads bit fault_bit of
  // word fault_address as fault_value. A non-empty fault_instance narrows this
  // to models whose hierarchical name contains it (such as "u_rob_bank2").
  // FAULT_EVERY_KIND puts the fault into every model, so the word and bit
  // must exist in the smallest macro (below 128 and 32).
  // The first fault_skip_reads reads of the word after the kind is selected
  // return good data, which puts the fault into a late March element.
  int fault_memory = FAULT_NONE;
  int fault_address = 0;
  int fault_bit = 0;
  logic fault_value = 1'b0;
  int fault_skip_reads = 0;
  string fault_instance = "";

  // the fault is in this kind of macro
  function automatic bit fault_kind_selected(input int kind);
    return fault_memory == kind || fault_memory == FAULT_EVERY_KIND;
  endfunction

  // Match a model's name against fault_instance. Netlists may flatten the
  // hierarchy into one escaped name with slashes, so slashes count as dots.
  function automatic bit fault_instance_selected(input string path);
    string name;
    int length;
    name = "";
    foreach (path[index]) begin
      if (path[index] == "/")
        name = {name, "."};
      else if (path[index] != "\\" && path[index] != " ")
        name = $sformatf("%s%c", name, path[index]);
    end
    length = fault_instance.len();
    if (length == 0)
      return 1'b1;
    for (int start = 0; start + length <= name.len(); start++) begin
      if (name.substr(start, start + length - 1) == fault_instance)
        return 1'b1;
    end
    return 1'b0;
  endfunction

endpackage
