
  // the one instance whose path contains +fault_macro, with / and . taken as the same separator so
  // that one name serves the RTL and the flattened netlists
  reg faulty;

  function automatic string plain_path(input string path);
    string plain;
    plain = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == "/")
        plain = {plain, "."};
      else if (path[i] != "\\" && path[i] != " ")
        plain = {plain, path.substr(i, i)};
    end
    return plain;
  endfunction

  initial begin : fault_select
    string target;
    string path;
    faulty = 1'b0;
    path = plain_path($sformatf("%m"));
    if ($value$plusargs("fault_macro=%s", target)) begin
      target = plain_path(target);
      for (int i = 0; i + target.len() <= path.len(); i++) begin
        if (path.substr(i, i + target.len() - 1) == target) begin
          faulty = 1'b1;
        end
      end
    end
    if (faulty) begin
      $display("fault injected: bit 17 of row 8'h5a stuck at 1 in %s", path);
    end
  end
