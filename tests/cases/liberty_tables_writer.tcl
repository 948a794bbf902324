# Generator fault for flow/views_liberty_min.tcl with VIEW_MAX_TABLES=block:
# the writer's max model put in place of the timed one just before the
# session reads its models back
# BUILD_DIR is a scratch folder with the final database and the views' SPEF
proc put_writer_model {name1 name2 op} {
    if {$::limit == 1.0 && [file exists $::max_file.tmp]} {
        file copy -force $::source_file $::max_file.tmp
        puts "liberty_tables_writer: $::source_file copied over $::max_file.tmp"
    }
}
trace add variable ::limit write put_writer_model
source flow/views_liberty_min.tcl
