// ============================================================================
// corwen_sram_fault_pkg.sv : stuck-bit fault selection for SRAM models
// ============================================================================

package corwen_sram_fault_pkg;

  // A model whose own instance path ends with fault_path reads out
  // fault_value on data bit fault_bit while fault_active is 1.
  bit    fault_active = 1'b0;
  string fault_path   = "";
  int    fault_bit    = 0;
  bit    fault_value  = 1'b0;

  // --------------------------------------------------------------------------
  // Bench controls
  // --------------------------------------------------------------------------
  // Icarus accepts neither an assignment nor a call through the package
  // scope, so a bench imports the package and uses these tasks or the names.
  task automatic inject_fault(string path, int bit_index, bit value);
    fault_path   = path;
    fault_bit    = bit_index;
    fault_value  = value;
    fault_active = 1'b1;
  endtask

  task automatic clear_fault();
    fault_active = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Instance selection
  // --------------------------------------------------------------------------
  // A flattened netlist renames the instances inside it (u_tag_array
  // becomes u_u_tag_array), so the first scope of fault_path is found on
  // its own and the rest must end the instance path.
  function automatic bit fault_selects(string instance_path);
    int    dot;
    string scope;
    string rest;
    if (!fault_active) return 1'b0;
    dot = -1;
    for (int i = 0; i < fault_path.len(); i++) begin
      if (fault_path[i] == ".") begin
        dot = i;
        break;
      end
    end
    if (dot <= 0) return ends_with(instance_path, fault_path);
    scope = {fault_path.substr(0, dot - 1), "."};
    rest  = fault_path.substr(dot + 1, fault_path.len() - 1);
    return ends_with(instance_path, rest) && contains(instance_path, scope);
  endfunction

  function automatic bit ends_with(string text, string suffix);
    if (suffix.len() == 0 || suffix.len() > text.len()) return 1'b0;
    return text.substr(text.len() - suffix.len(), text.len() - 1) == suffix;
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Fill pattern generator
  // --------------------------------------------------------------------------
  // xorshift32 seeded from a fixed constant and the instance path, so every
  // macro starts with different contents and every run repeats them.
  function automatic int unsigned fill_seed(string instance_path);
    int unsigned hash;
    hash = 32'h811c_9dc5;
    for (int i = 0; i < instance_path.len(); i++) begin
      hash = (hash ^ int'(instance_path[i])) * 32'h0100_0193;
    end
    hash = hash ^ 32'h2545_f491;
    if (hash == 0) hash = 32'h2545_f491;
    return hash;
  endfunction

  function automatic int unsigned fill_next(int unsigned state);
    int unsigned next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

endpackage
