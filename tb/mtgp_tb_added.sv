// Added directed cases

`include "mtgp_tb_added_control.sv"
`include "mtgp_tb_added_rollback.sv"

// Run the cases of one run after its scenario
task automatic run_added(string name);
    case (name)
        "bist_refused": begin
            added_bist_refused();
            added_bist_next_tile();
        end
        "resets": added_resets();
        "rollback": added_rollback();
        default: ;
    endcase
endtask
