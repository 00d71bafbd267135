# Speed grade sessions
#
# A speed grade runs the standard grade's stage scripts as they are, with a
# few of the files they read replaced by its own: its constraints, and a
# session of its own where its settings differ. grade_sdc and grade_scripts
# map each standard file to the grade's. Only read_sdc follows grade_sdc and
# only source follows grade_scripts, so a grade's file can still read the
# standard one that it extends.

if {![info exists grade_sdc]} { set grade_sdc {} }
if {![info exists grade_scripts]} { set grade_scripts {} }

proc grade_file {map file} {
    set key [file normalize $file]
    dict for {standard own} $map {
        if {[file normalize $standard] eq $key} { return $own }
    }
    return $file
}

if {[llength [info commands grade_read_sdc]] == 0} {
    rename read_sdc grade_read_sdc
    proc read_sdc {args} {
        global grade_sdc
        set file [grade_file $grade_sdc [lindex $args end]]
        uplevel 1 [list grade_read_sdc {*}[lrange $args 0 end-1] $file]
    }
    rename source grade_source
    proc source {args} {
        global grade_scripts
        set file [grade_file $grade_scripts [lindex $args end]]
        uplevel 1 [list grade_source {*}[lrange $args 0 end-1] $file]
    }
}

# The standard grade's script of a stage, run at the top level
proc grade_stage {script} {
    if {![file exists $script]} { error "grade: no stage script $script" }
    uplevel #0 [list source $script]
}
