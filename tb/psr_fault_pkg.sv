package psr_fault_pkg;
  string fault_site = "";
endpackage
