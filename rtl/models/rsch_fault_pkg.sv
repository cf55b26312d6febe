// Fault injection and activity flags shared by the macro models and the testbench
package rsch_fault_pkg;

  // The model whose BIST index is fault_index reads bit fault_bit of every word as 0
  int fault_index = -1;
  int fault_bit = 0;

  // Each model's entry tells whether one of its enables was high at the last clock edge
  bit active [0:20];

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Number in the last [n] of a path, or -1
  function automatic int last_index(string text);
    int open;
    int close;
    int value;
    open = -1;
    close = -1;
    for (int i = text.len() - 1; i >= 0; i--) begin
      if (close < 0 && text[i] == "]") begin
        close = i;
      end
      else if (close >= 0 && text[i] == "[") begin
        open = i;
        break;
      end
    end
    if (open < 0) begin
      return -1;
    end
    value = 0;
    for (int i = open + 1; i < close; i++) begin
      value = value * 10 + int'(text[i]) - int'("0");
    end
    return value;
  endfunction

  // Path without the backslashes and spaces of escaped names
  function automatic string plain_path(string text);
    string result;
    result = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] != "\\" && text[i] != " ") begin
        result = {result, string'(text[i])};
      end
    end
    return result;
  endfunction

  // BIST index from the model's hierarchical name, -1 outside the block. A flat netlist keeps
  // the RTL path inside one escaped name (\u_staging.bank[0].u_sram.u_macro), and may add a
  // prefix to it, so the unit names are matched without the dot in front.
  function automatic int bist_index(string path);
    string name;
    int number;
    name = plain_path(path);
    number = last_index(name);

    // Staging banks
    if (contains(name, "u_staging.")) begin
      return (number >= 0 && number < 8) ? number : -1;
    end

    // Context pair and page pointers
    if (contains(name, "u_tlp_builder.")) begin
      if (contains(name, "u_context_low.")) begin
        return 16;
      end
      if (contains(name, "u_context_high.")) begin
        return 17;
      end
      return (number >= 0 && number < 8) ? 8 + number : -1;
    end

    // Descriptor
    if (contains(name, "u_ready_queue.")) begin
      return 18;
    end

    // CQ base and state
    if (contains(name, "u_completion.")) begin
      if (contains(name, "u_cq_base.")) begin
        return 19;
      end
      if (contains(name, "u_cq_state.")) begin
        return 20;
      end
    end
    return -1;
  endfunction

  function automatic void set_active(int index, bit enabled);
    if (index >= 0 && index <= 20) begin
      active[index] = enabled;
    end
  endfunction

endpackage
