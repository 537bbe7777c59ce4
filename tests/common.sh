# Shared lines of the bad-input tests, sourced from the repository's top folder once the caller
# has set test_name: a fresh work folder build/tests/$test_name, fail, and expect (a line
# matching a pattern in a file).
work=build/tests/$test_name
rm -rf "$work"
mkdir -p "$work"

fail() {
  echo "$test_name: $1"
  exit 1
}

expect() {
  grep -q "$1" "$2" || fail "no line matching '$1' in $2"
}
