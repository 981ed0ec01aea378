-- Counter that overflows, for run_model.sh

const
  LIMIT: 3;

var
  count: 0..LIMIT;

startstate
begin
  count := 0;
end;

rule "count up"
  count < LIMIT
==>
begin
  count := count + 1;
end;

rule "count down"
  count > 0
==>
begin
  count := count - 1;
end;

invariant "count stays below its limit"
  count < LIMIT;
