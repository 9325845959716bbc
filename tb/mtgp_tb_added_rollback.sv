// Rollback error-count cases

task automatic added_rollback();
endtask
