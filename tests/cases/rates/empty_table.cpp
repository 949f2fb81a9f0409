// expect: has no row
const Stack STACKS[] = {
};
