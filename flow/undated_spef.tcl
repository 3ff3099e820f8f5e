# ============================================================================
# undated_spef.tcl    SPEF writer with a fixed date line
# ============================================================================

# write_spef puts the time of writing in the *DATE line, so the file's
# digest changed on every run. The line is rewritten to an empty date.
proc write_spef_undated {file_name} {
    write_spef $file_name.dated
    set source [open $file_name.dated]
    set target [open $file_name w]
    fconfigure $source -translation binary
    fconfigure $target -translation binary

    set dated 0
    while {!$dated && [gets $source line] >= 0} {
        if {[string match {\*DATE *} $line]} {
            set line {*DATE ""}
            set dated 1
        }
        puts $target $line
    }
    fcopy $source $target
    close $source
    close $target
    file delete $file_name.dated
    if {!$dated} {
        error "$file_name: no *DATE line"
    }
}
