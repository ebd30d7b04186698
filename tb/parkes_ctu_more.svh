// FURTHER RUNS

task automatic run_more(input string name, output bit handled);
  handled = 1'b0;
endtask
