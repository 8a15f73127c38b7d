# Liberty files of one corner

# Read the platform's list for the corner in each flavour of the flow, then the memories
proc read_corner_libraries {list} {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
    set channel [open $platform_dir/config.mk]
    set text [read $channel]
    close $channel
    if {![regexp [format {export %s\s*=\s*((?:[^\n]*\\\n)*[^\n]*)} $list] $text -> files]} {
        error "$list not found in $platform_dir/config.mk"
    }
    set library_dir $platform_dir/lib/NLDM
    sta::redirect_string_begin
    foreach vt {L R SL} {
        foreach path [string map [list \\ "" {$(LIB_DIR)} $library_dir PLACEHOLDER $vt] $files] {
            read_liberty $path
        }
    }
    foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32} {
        read_liberty $library_dir/$macro.lib
    }
    sta::redirect_string_end
}
