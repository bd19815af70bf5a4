for my $port (split " ", $ENV{PORTS}) {
    s/(module\s+$ENV{TOP}\s*\([^;]*?)\s*,\s*$port\b/$1/;
    s/\boutput\s+(\[[^\]]*\]\s*)?$port\s*;/wire $1$port;/;
}
