#!/usr/bin/perl
# Drop an output port from a netlist's top module, keeping its net
use strict;
use warnings;

my ($top, $port) = @ARGV[0, 1];
local $/;
my $text = <STDIN>;

# Take the port out of the module's port list
$text =~ s{(module\s+\Q$top\E\s*\()(.*?)(\);)}{
  my ($head, $ports, $tail) = ($1, $2, $3);
  $ports =~ s/\s*,\s*\Q$port\E\b//;
  $ports =~ s/\b\Q$port\E\s*,\s*//;
  "$head$ports$tail"
}se;

# Declare it as a wire
$text =~ s/^(\s*)output(\s*\[\d+:\d+\])?\s*\Q$port\E;/$1wire$2 $port;/m;
print $text;
