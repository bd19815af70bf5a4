for my $port (split " ", $ENV{PORTS}) {
    s/(\bmodule\s+$ENV{TOP}\s*\(\s*)$port\s*,\s*/$1/
        or s/(\bmodule\s+$ENV{TOP}\s*\([^;]*?)\s*,\s*$port\b/$1/
        or die "$port is not in the port list of $ENV{TOP}\n";
    s/\boutput\s+(\[[^\]]*\]\s*)?$port\s*;/wire $1$port;/
        or die "$port is not declared as an output of $ENV{TOP}\n";
}
