// BIST start and core reset cases

task automatic added_bist_refused();
endtask

task automatic added_resets();
endtask
